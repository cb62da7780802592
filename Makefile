# Mamey-GAE build

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

.DELETE_ON_ERROR:

# Tile partition
include flow/tile.mk
include flow/top.mk
