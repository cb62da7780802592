# Pictures of both levels in runs/, from the databases of a finished run
# make pictures PICTURE_TILE=DIR PICTURE_TOP=DIR takes final.def (and the top's place.def, or
# PICTURE_TOP_PLACE) from those folders as they stand. No rule leads back to the layout flow, so a picture never rebuilds a layout:
# a missing input fails the target.

PICTURE_TILE ?= $(TILE_DIR)
PICTURE_TOP ?= $(TOP_DIR)
PICTURE_TILE_LEF ?= $(PICTURE_TILE)/views/$(TILE).lef
PICTURE_TOP_PLACE ?= $(PICTURE_TOP)/place.def
PICTURE_DIR := build/pictures
PICTURE_GUI_ENV := QT_QPA_PLATFORM=offscreen XDG_CONFIG_HOME=$(abspath $(PICTURE_DIR))/gui

# Into runs/ with a palette of 256 colours and no dithering, which keeps the dense layouts at a few
# hundred kB, and with the source DEF and its digest in the PNG's comment: $(1) rendered picture,
# $(2) its name in runs/, $(3) source DEF
define picture_copy
test -s $(1) || { echo "pictures: FAIL, $(1) was not written"; exit 1; }; \
$(PIN) magick $(1) -dither None -colors 256 \
  -set comment "written by make $@ (flow/pictures.mk) from $(3), sha256 $$(sha256sum $(3) | cut -c1-16)" PNG8:runs/$(2) \
  || { echo "pictures: FAIL, runs/$(2) not written"; exit 1; }; \
echo "runs/$(2): $$(du -k runs/$(2) | cut -f1) kB from $(3)";
endef

# Inputs that must exist: $(1) target, $(2) files
define picture_inputs
@missing=$$(for file in $(2); do [ -s $$file ] || echo $$file; done); \
if [ -n "$$missing" ]; then echo "$(1): FAIL, inputs missing:"; echo "$$missing" | sed 's/^/  /'; exit 1; fi
endef

# One render: $(1) script, $(2) log name, $(3) its environment
# The GUI keeps its display settings between sessions, so each render starts without them.
define picture_render
@rm -rf $(PICTURE_DIR)/gui; env $(PICTURE_GUI_ENV) $(3) $(OPENROAD) $(1) > $(PICTURE_DIR)/$(2).log 2>&1 \
  || { tail -20 $(PICTURE_DIR)/$(2).log; echo "pictures: FAIL, $(1) stopped"; exit 1; }
endef

.PHONY: pictures
pictures:
	$(call picture_inputs,pictures,$(PICTURE_TILE)/final.def $(PICTURE_TILE_LEF) $(PICTURE_TOP_PLACE) $(PICTURE_TOP)/final.def)
	@rm -rf $(PICTURE_DIR)/layouts && mkdir -p $(PICTURE_DIR)/layouts runs
	@echo "pictures: tile from $(PICTURE_TILE)/final.def"
	$(call picture_render,flow/tile/image.tcl,tile,IMAGE_DEF=$(PICTURE_TILE)/final.def IMAGE_OUT=$(PICTURE_DIR)/layouts/$(TILE)_layout)
	@echo "pictures: placed top from $(PICTURE_TOP_PLACE)"
	$(call picture_render,flow/top/image.tcl,top_place,TILE_LEF=$(PICTURE_TILE_LEF) IMAGE_DEF=$(PICTURE_TOP_PLACE) \
	  IMAGE_OUT=$(PICTURE_DIR)/layouts/top_place IMAGE_NETS=false IMAGE_RESOLUTION=0.3)
	@echo "pictures: routed top from $(PICTURE_TOP)/final.def"
	$(call picture_render,flow/top/image.tcl,top_layout,TILE_LEF=$(PICTURE_TILE_LEF) IMAGE_DEF=$(PICTURE_TOP)/final.def \
	  IMAGE_OUT=$(PICTURE_DIR)/layouts/top_layout IMAGE_NETS=true IMAGE_SUPPLY=false IMAGE_RESOLUTION=0.72)
	@$(call picture_copy,$(PICTURE_DIR)/layouts/$(TILE)_layout.png,$(TILE)_layout.png,$(PICTURE_TILE)/final.def) \
	$(call picture_copy,$(PICTURE_DIR)/layouts/$(TILE)_layout_clock.png,$(TILE)_layout_clock.png,$(PICTURE_TILE)/final.def) \
	$(call picture_copy,$(PICTURE_DIR)/layouts/top_place.png,top_place.png,$(PICTURE_TOP_PLACE)) \
	$(call picture_copy,$(PICTURE_DIR)/layouts/top_layout.png,top_layout.png,$(PICTURE_TOP)/final.def)

# Close-up of a metal-only ECO of the top: make eco-picture ECO=eco/NAME.tsv [PICTURE_ECO_DIR=DIR]
# The taken spares and the cells on their nets frame the picture, with PICTURE_ECO_MARGIN um around
# them. The open tool cannot read the router's final.odb, so the ECO's final.def is drawn. A session
# with the GUI exits with 0 whatever its script does, so the script's last line decides.
PICTURE_ECO_DIR ?= $(PICTURE_TOP)/eco/$(ECO_NAME)
PICTURE_ECO_MARGIN ?= 2.5
PICTURE_ECO_WIDTH ?= 900
PICTURE_ECO_LEFS = $(filter-out $(TILE_LEF),$(TOP_LEFS)) $(PICTURE_TILE_LEF)

.PHONY: eco-picture
eco-picture:
	@test -n "$(ECO)" || { echo "give the description: make eco-picture ECO=eco/NAME.tsv"; exit 1; }
	$(call picture_inputs,eco-picture,$(ECO) $(PICTURE_ECO_DIR)/final.def $(PICTURE_ECO_LEFS))
	@mkdir -p $(PICTURE_DIR) runs && rm -f $(PICTURE_DIR)/$(ECO_NAME).png
	@echo "eco picture: $(ECO_NAME) from $(PICTURE_ECO_DIR)/final.def"
	$(call picture_render,-gui flow/eco_image.tcl,$(ECO_NAME),IMAGE_LEFS="$(PICTURE_ECO_LEFS)" IMAGE_DEF=$(PICTURE_ECO_DIR)/final.def \
	  ECO_FILE=$(ECO) IMAGE_MARGIN=$(PICTURE_ECO_MARGIN) IMAGE_WIDTH=$(PICTURE_ECO_WIDTH) IMAGE_OUT=$(PICTURE_DIR)/$(ECO_NAME).png)
	@grep '^eco picture' $(PICTURE_DIR)/$(ECO_NAME).log; \
	grep -q '^eco picture: [0-9]* spares' $(PICTURE_DIR)/$(ECO_NAME).log \
	  || { tail -5 $(PICTURE_DIR)/$(ECO_NAME).log; echo "eco picture: FAIL, the script did not finish"; exit 1; }
	@$(call picture_copy,$(PICTURE_DIR)/$(ECO_NAME).png,$(TOP)_patch.png,$(PICTURE_ECO_DIR)/final.def)
