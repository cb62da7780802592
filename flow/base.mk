# Base of a metal-only release
# Release 1.2 keeps release 1.1's base layers. Its layouts are rebuilt from release 1.1's own
# commit, sources and flow, in build/base/src, and its GDS must equal release 1.1's hand-off. The
# tile is taken from there as it is; the top is that base with the patch of flow/eco.mk.

BASE_RELEASE := 1.1
BASE_COMMIT := 940c61fa254d1a4dac321664604bb7dc56b94f11
BASE_DIR := build/base
BASE_BUILD := $(BASE_DIR)/src/build
BASE_DIGESTS := eco/release-$(BASE_RELEASE).digests

# Sources of the base release, from the repository's history
.PHONY: base-source base-build base-check base-check-faults
base-source:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release $(BASE_RELEASE) (commit $(BASE_COMMIT)) is not in this clone's history: clone the repository whole"; exit 1; }
	@if [ "$$(cat $(BASE_DIR)/commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  echo "base: sources of release $(BASE_RELEASE) from commit $(BASE_COMMIT)"; \
	  rm -rf $(BASE_DIR) && mkdir -p $(BASE_DIR)/src && git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)/src \
	  && echo $(BASE_COMMIT) > $(BASE_DIR)/commit; \
	fi

# Both levels of the base, by the base's own make signoff-build
# The tile's folder of this checkout is the base's, so that every later step reads that tile.
base-build: base-source
	@if [ -e $(TILE_DIR) ] && [ "$$(readlink $(TILE_DIR))" != "base/src/build/$(TILE)" ]; then \
	  echo "$(TILE_DIR) holds a tile built from this checkout; the release takes release $(BASE_RELEASE)'s: remove it"; exit 1; fi
	+@$(MAKE) --no-print-directory -C $(BASE_DIR)/src signoff-build CPUS=$(CPUS) THREADS=$(THREADS)
	@ln -sfn base/src/build/$(TILE) $(TILE_DIR)

# The base's GDS and the tile's against release 1.1's hand-off
base-check:
	@python3 scripts/gds_digest.py --check $(BASE_DIGESTS) \
	  $(TILE)=$(BASE_BUILD)/$(TILE)/final.gds $(TOP)=$(BASE_BUILD)/$(TOP)/final.gds $(TILE)=$(TILE_DIR)/final.gds

# The comparison must fail on the patched top, which differs from the base in metal
base-check-faults:
	@python3 scripts/gds_digest.py --check $(BASE_DIGESTS) $(TOP)=$(TOP_DIR)/final.gds > $(BASE_DIR)/check_fault.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^gds digests: FAIL" $(BASE_DIR)/check_fault.log; then \
	  echo "gds digests, patched top against the base: fails as it must"; \
	else echo "gds digests, patched top against the base: DID NOT FAIL"; exit 1; fi
