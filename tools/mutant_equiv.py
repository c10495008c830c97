#!/usr/bin/env python3
# ==========================================================================
#  mutant_equiv.py : mutated RTL copy and eqcheck job
# ==========================================================================

import argparse
import pathlib
import shutil
import sys

# --------------------------------------------------------------------------
#  Mutants
# --------------------------------------------------------------------------

# Each mutant is the sign-off draw's change, written as edits of the RTL
# text: (file, old text, new text). Mutant 99 acts on bit 2 of set_in_use
# alone, and mutant 102 on group 3 alone, so the copy of sf_mac_group gets a
# parameter that only that instance sets.
MUTANTS = {
    6: [
        ("sf_reg_port.v",
         "                req_seen    <= req_sync;\n"
         "                access_busy <= 1'b0;\n",
         "                req_seen    <= req_sync;\n"
         "                access_busy <= 1'b0;\n"
         "                access_we   <= 1'b0;\n"),
    ],
    99: [
        ("sf_sequencer.v",
         "                                     | (load_scan_valid & (load_scan_set == index))\n",
         "                                     | (load_scan_valid & (load_scan_set == index) & (index != 2))\n"),
    ],
    102: [
        ("sf_mac_group.v",
         "module sf_mac_group (",
         "module sf_mac_group #(parameter ROUND_OFF = 0) ("),
        ("sf_mac_group.v",
         "            round_valid   <= acc_valid;",
         "            round_valid   <= ROUND_OFF ? 1'b0 : acc_valid;"),
        ("snipefly.v",
         "            sf_mac_group u_group (",
         "            sf_mac_group #(.ROUND_OFF(group == 3)) u_group ("),
    ],
    106: [
        ("sf_sequencer.v",
         "                if (start_load && next_load_half == half[0]) begin\n"
         "                    half_state[half*2 +: 2] <= HALF_LOADING;\n"
         "                    half_line[half*6 +: 6]  <= load_next_line;\n"
         "                    half_set[half*3 +: 3]   <= load_scan_set;\n"
         "                    half_order[half*3 +: 3] <= load_scan_order;\n",
         "                if (half == 0) begin\n"
         "                    half_order[2:0] <= load_scan_order;\n"
         "                end\n"
         "                if (start_load && next_load_half == half[0]) begin\n"
         "                    half_state[half*2 +: 2] <= HALF_LOADING;\n"
         "                    half_line[half*6 +: 6]  <= load_next_line;\n"
         "                    half_set[half*3 +: 3]   <= load_scan_set;\n"
         "                    if (half != 0) begin\n"
         "                        half_order[half*3 +: 3] <= load_scan_order;\n"
         "                    end\n"),
    ],
    # Draw of seed 2. Mutant numbers differ between draws, so these keys
    # carry the seed.
    "s2_4": [
        ("sf_mac_group.v",
         "module sf_mac_group (",
         "module sf_mac_group #(parameter VALID_KEPT = 0) ("),
        ("sf_mac_group.v",
         "            product_valid <= 1'b0;\n",
         ""),
        ("sf_mac_group.v",
         "            product_valid <= part_valid;\n",
         ""),
        ("sf_mac_group.v",
         "    // ========================================================================\n"
         "    // C2: operand and tap registers\n",
         "    generate\n"
         "        if (VALID_KEPT) begin : gen_kept\n"
         "            always @(posedge gated_clk) begin\n"
         "                product_valid <= part_valid;\n"
         "            end\n"
         "        end else begin : gen_reset\n"
         "            always @(posedge gated_clk or negedge rst_n) begin\n"
         "                if (!rst_n) begin\n"
         "                    product_valid <= 1'b0;\n"
         "                end else begin\n"
         "                    product_valid <= part_valid;\n"
         "                end\n"
         "            end\n"
         "        end\n"
         "    endgenerate\n"
         "\n"
         "    // ========================================================================\n"
         "    // C2: operand and tap registers\n"),
        ("snipefly.v",
         "            sf_mac_group u_group (",
         "            sf_mac_group #(.VALID_KEPT(group == 2)) u_group ("),
    ],
    "s2_23": [
        ("sf_sequencer.v",
         "                queue_head <= ~queue_head;\n",
         "                queue_head <= ~1'b0;\n"),
    ],
}

# --------------------------------------------------------------------------
#  Sequencer unit
# --------------------------------------------------------------------------

# The raw writer and the sequencer, with every input that the rest of the
# block drives left free. Where this unit's outputs cannot differ, no output
# of the block can, because the rest of the block sees the mutant only
# through them.
UNIT = """\
module sequencer_unit #(
    parameter GROUPS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         afe_valid,
    input  wire         afe_sop,
    input  wire [63:0]  afe_data,
    input  wire         ctrl_enable,
    input  wire         coef_port_req,
    input  wire         delta_pop,
    input  wire [39:0]  set_shift_flat,
    output wire         afe_ready,
    output wire         event_overrun,
    output wire         event_bad_header,
    output wire         event_truncated,
    output wire         event_stray,
    output wire         raw0_enable,
    output wire         raw0_write,
    output wire         raw0_read,
    output wire [8:0]   raw0_addr,
    output wire [63:0]  raw0_wdata,
    output wire         raw1_enable,
    output wire         raw1_write,
    output wire         raw1_read,
    output wire [8:0]   raw1_addr,
    output wire [63:0]  raw1_wdata,
    output wire [1:0]   bank_free,
    output wire [1:0]   bank_busy,
    output wire         buffer_write,
    output wire         buffer_write_half,
    output wire [5:0]   buffer_write_step,
    output wire         buffer_write_bank,
    output wire [1:0]   buffer_write_lane,
    output wire         buffer_clock_enable,
    output wire         issue,
    output wire [8:0]   issue_addr,
    output wire         c1_valid,
    output wire [2:0]   c1_order,
    output wire [2:0]   c1_step,
    output wire         c1_half,
    output wire         c2_valid,
    output wire         c2_first,
    output wire         c2_last,
    output wire [4:0]   c2_shift,
    output wire [7:0]   set_in_use,
    output wire [7:0]   order_in_use,
    output wire         decoding,
    output wire         event_scan_done,
    output wire         event_coef_busy,
    output wire         event_coef_span
);

    wire       claim;
    wire       claim_bank;
    wire [2:0] claim_set;
    wire [2:0] claim_order;
    wire       complete;
    wire       complete_bank;
    wire       discard;
    wire       discard_bank;
    wire       load_read;
    wire       load_bank;
    wire [8:0] load_addr;

    sf_raw_writer #(
        .GROUPS (GROUPS)
    ) u_raw_writer (
        .clk             (clk),
        .rst_n           (rst_n),
        .afe_valid       (afe_valid),
        .afe_sop         (afe_sop),
        .afe_data        (afe_data),
        .afe_ready       (afe_ready),
        .ctrl_enable     (ctrl_enable),
        .bank_free       (bank_free),
        .claim           (claim),
        .claim_bank      (claim_bank),
        .claim_set       (claim_set),
        .claim_order     (claim_order),
        .complete        (complete),
        .complete_bank   (complete_bank),
        .discard         (discard),
        .discard_bank    (discard_bank),
        .event_overrun   (event_overrun),
        .event_bad_header(event_bad_header),
        .event_truncated (event_truncated),
        .event_stray     (event_stray),
        .load_read       (load_read),
        .load_bank       (load_bank),
        .load_addr       (load_addr),
        .raw0_enable     (raw0_enable),
        .raw0_write      (raw0_write),
        .raw0_read       (raw0_read),
        .raw0_addr       (raw0_addr),
        .raw0_wdata      (raw0_wdata),
        .raw1_enable     (raw1_enable),
        .raw1_write      (raw1_write),
        .raw1_read       (raw1_read),
        .raw1_addr       (raw1_addr),
        .raw1_wdata      (raw1_wdata)
    );

    sf_sequencer #(
        .GROUPS (GROUPS)
    ) u_sequencer (
        .clk             (clk),
        .rst_n           (rst_n),
        .claim           (claim),
        .claim_bank      (claim_bank),
        .claim_set       (claim_set),
        .claim_order     (claim_order),
        .complete        (complete),
        .complete_bank   (complete_bank),
        .discard         (discard),
        .discard_bank    (discard_bank),
        .bank_free       (bank_free),
        .bank_busy       (bank_busy),
        .load_read       (load_read),
        .load_bank       (load_bank),
        .load_addr       (load_addr),
        .buffer_write    (buffer_write),
        .buffer_write_half(buffer_write_half),
        .buffer_write_step(buffer_write_step),
        .buffer_write_bank(buffer_write_bank),
        .buffer_write_lane(buffer_write_lane),
        .buffer_clock_enable(buffer_clock_enable),
        .coef_port_req   (coef_port_req),
        .issue           (issue),
        .issue_addr      (issue_addr),
        .c1_valid        (c1_valid),
        .c1_order        (c1_order),
        .c1_step         (c1_step),
        .c1_half         (c1_half),
        .c2_valid        (c2_valid),
        .c2_first        (c2_first),
        .c2_last         (c2_last),
        .c2_shift        (c2_shift),
        .delta_pop       (delta_pop),
        .set_shift_flat  (set_shift_flat),
        .set_in_use      (set_in_use),
        .order_in_use    (order_in_use),
        .decoding        (decoding),
        .event_scan_done (event_scan_done),
        .event_coef_busy (event_coef_busy),
        .event_coef_span (event_coef_span)
    );

endmodule
"""

# --------------------------------------------------------------------------
#  Job
# --------------------------------------------------------------------------

JOB = """\
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: {top}
verilog_design2_top: {top}
liberty_files: [{libs}]
mode: reset
reset: {reset}
reset_cycles: 4
unset_registers: coupled
golden_x: free
coarse_cells: true
fine_cells: both
clock: {clocks}
control_rule: off
threads: {threads}
budget_wall_s: {budget}
report_json: report.json
log_file: eqcheck.log
"""

# Mutants compared on the sequencer unit rather than on the whole block
UNIT_MUTANTS = {99, 106, "s2_23"}


def key(text):
    return int(text) if text.isdigit() else text


def copy_rtl(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for path in sorted(pathlib.Path(source).glob("*.v")):
        shutil.copy(path, target / path.name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=key, choices=list(MUTANTS))
    parser.add_argument("out")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    golden = out / "golden_rtl"
    mutant = out / "mutant_rtl"
    copy_rtl(args.rtl, golden)
    copy_rtl(args.rtl, mutant)

    for name, old, new in MUTANTS[args.mutant]:
        path = mutant / name
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutant {args.mutant}: the text to change occurs {text.count(old)} times in {name}")
        path.write_text(text.replace(old, new))
        print(f"mutant {args.mutant}: {name} changed")

    if args.mutant in UNIT_MUTANTS:
        top = "sequencer_unit"
        reset = "{rst_n: 0}"
        clocks = "[clk]"
        (golden / "sequencer_unit.v").write_text(UNIT)
        (mutant / "sequencer_unit.v").write_text(UNIT)
    else:
        top = "snipefly"
        reset = "{rst_n: 0, reg_rst_n: 0}"
        clocks = "[clk, reg_clk]"

    (out / "top").write_text(top + "\n")
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    (out / "job.yaml").write_text(JOB.format(top=top, libs=libs, reset=reset, clocks=clocks,
                                             threads=args.threads, budget=args.budget))


if __name__ == "__main__":
    main()
