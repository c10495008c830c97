# ============================================================================
# snipefly_1_4.toml : sign-off of release 1.4
# ============================================================================

# Release 1.4's RTL and layout, with release 1.3's limits, power window and
# goal. The name keeps its recorded figures apart from the earlier
# releases' in runs/signoff.csv.
name    = "snipefly-1.4"
include = ["signoff/snipefly.limits.toml", "signoff/snipefly_base.toml", "signoff/snipefly_views_1_4.toml"]

# ----------------------------------------------------------------------------
# Reset outputs
# ----------------------------------------------------------------------------
# afe_ready, dlt_valid, ft_out_valid and rp_ack must be low while their
# reset input is low, and the port learns of a core reset from core_up, so
# these registers take a copy of the reset that falls with the input at
# once and rises only with the domain's synchronized reset (the input AND
# the second stage), which the reset scheme can't follow. No other register
# reads them, and make reset-reach checks that the input reaches no other
# storage within a cycle. The rp_irq synchronizer takes the same copy and
# stays under the reset scheme.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
to     = ["u_raw_writer.afe_ready", "u_delta.dlt_valid", "u_feedthrough.ft_stage1_valid",
          "u_feedthrough.ft_stage2_valid", "u_reg_port.rp_ack", "u_reg_port.core_up"]
modes  = ["func"]
reason = "outputs low at once in reset, released by the second synchronizer stage through an AND with the input"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power is taken over the workload window, from the first scan header to the
# last delta word, which the bench prints. Release 1.2 drew 190.94 mW over
# the same window, measured the same way (run R29,
# signoff/snipefly_1_2_window.toml), so release 1.3 may draw 80% of it:
# 0.80 x 190.94 mW = 152.75 mW.
[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"

[[goal]]
figure = "power_mw"
max    = 152.75

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# A register whose gate opens on its own load condition alone, or on a set
# of conditions that its if and else-if arms cover, gets a clock edge only
# when one of its arms loads. The hold arm of each is then unreachable by
# construction. An exclusion names a line by its text, which also stands on
# one reached line of each module (the assembly count, the queue's write
# pointer, the raw bank addresses), so those points leave the count too.
[[coverage.exclude]]
module = "sf_delta"
text   = ["end else if (emit) begin", "if (enqueue) begin"]
reason = "hold arms of the word assembly (gate: batch or emit) and of the queue entries (gate: enqueue)"

[[coverage.exclude]]
module = "sf_raw_writer"
text   = ["if (write0) begin", "if (write1) begin"]
reason = "hold arms of the raw write-data registers, each behind a gate that opens on its own write"

# At G = 4 the bank field of COEF_ADDR, three bits, always names one of the
# eight banks, so a COEF_LO read always starts a bank read and the arm that
# answers a read of an absent bank is unreachable. The same arm went
# unreached in release 1.2's runs.
[[coverage.exclude]]
module = "sf_regs"
text   = ["if (read_op && select[SEL_COEF_LO]) begin"]
reason = "COEF_LO read of an absent bank, which no bank index names at G = 4"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The extra rules take hours at this die size, so they run apart
# (snipefly_full_drc.toml), as at a release of a block of over 10,000 cells.
[decks]
extra_rules = false
