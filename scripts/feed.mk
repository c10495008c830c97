# ==========================================================================
#  feed.mk : IR drop fed at the chip's TopMetal2 straps
# ==========================================================================

# Chip straps over the block, in um: pitch between straps of one net, width,
# and the first (VDD) strap's centre above the block's lower edge
FEED_PITCH  = 100
FEED_WIDTH  = 15
FEED_OFFSET = 50

FEED_CORES  = 3
FEED_CONFIG = signoff/snipefly_feed$(RELEASE_SUFFIX).toml
FEED_DEF    = build/flow/$(RELEASE_VARIANT)/snipefly.def
FEED_VIEWS  = signoff/snipefly_views$(if $(filter 1.1,$(RELEASE)),,$(if $(filter 1.2,$(RELEASE)),_1_2,$(RELEASE_SUFFIX))).toml
FEED_OUT    = build/signoff/ir_feed$(RELEASE_SUFFIX)
FEED_CASES  = build/signoff/ir_feed_negative$(RELEASE_SUFFIX)
# Releases 1.3, 1.3.1 and 1.4 take their power over the workload window, as they
# sign off.
FEED_WINDOW = $(if $(RELEASE_SUFFIX),--window workload_from_ns workload_to_ns,)
FEED_POINTS = $(CHECKS_PYTHON) scripts/feed_points.py $(FEED_DEF) \
    --pitch $(FEED_PITCH) --width $(FEED_WIDTH) --offset $(FEED_OFFSET) --views $(FEED_VIEWS) $(FEED_WINDOW)

.PHONY: feed-config feed-check ir-feed em-feed feed-currents feed-negative

# --------------------------------------------------------------------------
#  Feed points
# --------------------------------------------------------------------------

# Rewrites the committed configuration after a layout change
feed-config:
	$(FEED_POINTS) --out $(FEED_CONFIG)

# The committed configuration must hold the feed points of this layout.
feed-check:
	$(FEED_POINTS) --check $(FEED_CONFIG)

# --------------------------------------------------------------------------
#  Sign-off and electromigration
# --------------------------------------------------------------------------

# The drop needs the workload's power, and grid judges the sources as
# the way in.
ir-feed: feed-check
	signoff run $(FEED_CONFIG) --only grid,power,ir -j $(FEED_CORES) --out $(FEED_OUT)

# The project's own EM check on the currents of that run. Its shapes go
# beside the run, not into the shared build/dft.
em-feed:
	@test -d $(FEED_OUT)/ir || { echo "FAIL em_feed: no currents in $(FEED_OUT)/ir"; exit 1; }
	$(MAKE) em-check EM_IR_DIR=$(PROJECT_DIR)/$(FEED_OUT)/ir DFT_BUILD=$(PROJECT_DIR)/$(FEED_OUT)_em \
	    CHECKS_THREADS=$(FEED_CORES)

# Current of each rail at every crossing and on every strap, which the
# chip's grid must carry
feed-currents:
	$(CHECKS_PYTHON) scripts/feed_currents.py $(FEED_CONFIG) $(FEED_OUT)/ir --width $(FEED_WIDTH)

# --------------------------------------------------------------------------
#  Negative cases
# --------------------------------------------------------------------------

# A configuration with one feed point moved, straps 10 um wide only 4 um
# apart, and a garbled current file each fail.
feed-negative:
	mkdir -p $(FEED_CASES)
	sed -e '0,/"TopMetal1", /s/\("TopMetal1", [0-9.]*, \)[0-9]*/\19999/' \
	    $(FEED_CONFIG) > $(FEED_CASES)/$(notdir $(FEED_CONFIG))
	! cmp -s $(FEED_CONFIG) $(FEED_CASES)/$(notdir $(FEED_CONFIG))
	$(call expect_fail,feed_points moved point,$(FEED_CASES)/moved.log,$(FEED_POINTS) --check $(FEED_CASES)/$(notdir $(FEED_CONFIG)))
	$(call expect_fail,feed_points TM2.bR,$(FEED_CASES)/tm2br.log,$(CHECKS_PYTHON) scripts/feed_points.py $(FEED_DEF) --pitch 28 --width 10 --offset 50 --views $(FEED_VIEWS) \
	    --out $(FEED_CASES)/tm2br.toml)
	grep -q 'TM2.bR' $(FEED_CASES)/tm2br.log
	mkdir -p $(FEED_CASES)/garbled
	head -1000 $(FEED_OUT)/ir/VDD.current.csv | sed -e '500s/,/;/' > $(FEED_CASES)/garbled/VDD.current.csv
	$(call expect_fail,feed_currents garbled line,$(FEED_CASES)/garbled.log,$(CHECKS_PYTHON) scripts/feed_currents.py $(FEED_CONFIG) $(FEED_CASES)/garbled --width $(FEED_WIDTH))
