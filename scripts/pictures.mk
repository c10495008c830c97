# ==========================================================================
#  pictures.mk : clock tree and layout pictures of a release
# ==========================================================================

PROJECT_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The final layout of the release that RELEASE names
PICTURE_VARIANT      ?= $(if $(RELEASE_VARIANT),$(RELEASE_VARIANT),release_1_3)
PICTURE_DEF          ?= $(PROJECT_DIR)/build/flow/$(PICTURE_VARIANT)/snipefly.def
PICTURE_OUT          ?= $(PROJECT_DIR)/build/pictures/$(PICTURE_VARIANT)
PICTURE_NEGATIVE_DEF ?= $(PROJECT_DIR)/build/flow/$(PICTURE_VARIANT)/placed.def
RELEASE_NAME         ?= release $(if $(RELEASE),$(RELEASE),1.3)

PICTURE_THREADS ?= 4
PICTURE_PYTHON  ?= python3
PICTURE_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen \
    openroad -exit -no_init -threads $(PICTURE_THREADS)
CLOCK_POINTS  = $(PICTURE_RUN) $(PROJECT_DIR)/scripts/clock_tree_points.tcl
CLOCK_PICTURE = $(PICTURE_PYTHON) $(PROJECT_DIR)/scripts/clock_tree_picture.py

# The picture targets take the DEF as it stands and name no layout target
# as a prerequisite, because make would otherwise rebuild the layout.
.PHONY: clock-tree-picture clock-tree-picture-negative layout-picture

# Runs a picture step on a bad input and passes only if it fails with a
# FAIL line that holds the given words.
# $(1) case, $(2) log, $(3) command, $(4) words
define picture_refused
	@if $(3) > $(2) 2>&1; then cat $(2); echo "FAIL clock-tree-picture-negative: $(1) passed"; exit 1; fi
	@grep -h '^FAIL.*$(4)' $(2) || { tail -5 $(2); echo "FAIL clock-tree-picture-negative: $(1) not reported"; exit 1; }
	@echo "PASS clock-tree-picture-negative: $(1) refused"
endef

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------

clock-tree-picture:
	@test -f $(PICTURE_DEF) || { echo "FAIL clock-tree-picture: no layout $(PICTURE_DEF)"; exit 1; }
	mkdir -p $(PICTURE_OUT)
	DEF_FILE=$(PICTURE_DEF) POINTS_FILE=$(PICTURE_OUT)/clock_tree.tsv $(CLOCK_POINTS) > $(PICTURE_OUT)/clock_tree_points.log 2>&1 \
	    || { tail -5 $(PICTURE_OUT)/clock_tree_points.log; echo "FAIL clock-tree-picture: no tree read from $(PICTURE_DEF)"; exit 1; }
	$(CLOCK_PICTURE) $(PICTURE_OUT)/clock_tree.tsv --release "$(RELEASE_NAME)" --out $(PICTURE_OUT)/clock_tree.png
	magick $(PICTURE_OUT)/clock_tree.png -resize 900x -colors 128 PNG8:$(PICTURE_OUT)/clock_tree_small.png

bad_picture = $(CLOCK_PICTURE) $(PICTURE_OUT)/negative/$(1).tsv --release negative --out $(PICTURE_OUT)/negative/$(1).png

# The placed layout has no tree yet, and the good table without its tap
# rows stands for a tree that lost its taps.
clock-tree-picture-negative: clock-tree-picture
	@test -f $(PICTURE_NEGATIVE_DEF) || { echo "FAIL clock-tree-picture-negative: no layout $(PICTURE_NEGATIVE_DEF)"; exit 1; }
	mkdir -p $(PICTURE_OUT)/negative
	DEF_FILE=$(PICTURE_NEGATIVE_DEF) POINTS_FILE=$(PICTURE_OUT)/negative/no_tree.tsv $(CLOCK_POINTS) \
	    > $(PICTURE_OUT)/negative/no_tree_points.log 2>&1 \
	    || { tail -5 $(PICTURE_OUT)/negative/no_tree_points.log; echo "FAIL clock-tree-picture-negative: $(PICTURE_NEGATIVE_DEF) not read"; exit 1; }
	$(call picture_refused,layout without a tree,$(PICTURE_OUT)/negative/no_tree.log,$(call bad_picture,no_tree),no clk_root)
	awk -F'\t' '$$2 !~ /^clk_(free|gated)_tap_/ && $$3 !~ /^clk_(free|gated)_tap_/' $(PICTURE_OUT)/clock_tree.tsv \
	    > $(PICTURE_OUT)/negative/no_taps.tsv
	$(call picture_refused,tree without taps,$(PICTURE_OUT)/negative/no_taps.log,$(call bad_picture,no_taps),no tap)

# --------------------------------------------------------------------------
#  Layout
# --------------------------------------------------------------------------

# Cells and macros without wires by default. LAYOUT_LAYERS may name one or
# two routing layers whose signal wires are drawn as well.
LAYOUT_LAYERS ?=
LAYOUT_TITLE = snipefly $(RELEASE_NAME), $(notdir $(patsubst %/,%,$(dir $(PICTURE_DEF))))/$(notdir $(PICTURE_DEF)): \
    $(if $(strip $(LAYOUT_LAYERS)),cells and signal wires on $(LAYOUT_LAYERS),cells and SRAM macros without wires)

layout-picture:
	@test -f $(PICTURE_DEF) || { echo "FAIL layout-picture: no layout $(PICTURE_DEF)"; exit 1; }
	mkdir -p $(PICTURE_OUT)
	DEF_FILE=$(PICTURE_DEF) IMAGE_FILE=$(PICTURE_OUT)/layout_cells.png DRAW_FILE=$(PICTURE_OUT)/layout_labels.mvg IMAGE_WIDTH=1600 \
	LAYERS="$(LAYOUT_LAYERS)" $(PICTURE_RUN) $(PROJECT_DIR)/scripts/layout_picture.tcl > $(PICTURE_OUT)/layout.log 2>&1 \
	    || { tail -5 $(PICTURE_OUT)/layout.log; echo "FAIL layout-picture: no picture of $(PICTURE_DEF)"; exit 1; }
	grep '^Picture:' $(PICTURE_OUT)/layout.log
	magick $(PICTURE_OUT)/layout_cells.png -font DejaVu-Sans -draw "$$(cat $(PICTURE_OUT)/layout_labels.mvg)" \
	    -gravity north -background black -splice 0x44 -fill white -pointsize 24 -annotate +0+10 "$(LAYOUT_TITLE)" \
	    $(PICTURE_OUT)/layout.png
	magick $(PICTURE_OUT)/layout.png -resize 800x -colors 64 PNG8:$(PICTURE_OUT)/layout_small.png
