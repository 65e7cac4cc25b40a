# SLVT share and utilization of the placed or routed levels

SLVT_TILE_ODB ?= build/tile/results/asap7/qdec_tile/eco/6_final.odb
SLVT_TOP_ODB ?= build/top/results/asap7/qdec/eco4/6_final.odb

.PHONY: slvt-share slvt-share-tile slvt-share-top

slvt-share: slvt-share-tile slvt-share-top

slvt-share-tile:
	$(PYTHON) scripts/slvt_share.py $(SLVT_TILE_ODB)

# The top counts each tile once for every instance
slvt-share-top:
	$(PYTHON) scripts/slvt_share.py $(SLVT_TOP_ODB) --block qdec_tile=$(SLVT_TILE_ODB)
