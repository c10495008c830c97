# ==========================================================================
#  cts.mk : clock tree builder option
# ==========================================================================

# laypnr's tree builder delays a whole leaf tree to spare hold buffers on a
# few paths into a later one (CTS-0957). The clock balance then pads every
# other tap up to that tree, so hold repair takes those paths instead.
export CTS_TOOL_ARGS = -no_tree_balance
