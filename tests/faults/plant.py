#!/usr/bin/env python3
"""Plant the bench's bad inputs in a copy of the RTL.

Usage: plant.py RTL_DIR OUT_DIR

Copies RTL_DIR to OUT_DIR and edits the copy so that each fault below is
switched on at run time by the plusarg +fault=NAME. With no +fault the copy
behaves as the RTL. Each edit must match its text exactly once, or the
script stops with an error, so a change to the RTL cannot leave a fault
silently unplanted.

$test$plusargs matches a prefix, so no fault name may begin another.

Faults in the top's round robin, for the range grow case of DR-15:
  stale_clear    a result clears its pair while a tag of its tenant is stale
  visit_range    open visits keep the old range at a range mark
  mark_alone     a range mark leaves open visits and scans in flight alone
  stale_issue    a pair with a stale tag of its tenant is still sent new scans

Faults for the invalid group case of DR-16:
  invalid_mark   a watch write to an invalid group marks the group's tenant
  row20_slice0   the set of the first watch write to row 20 is dropped in
                 slice 0 (row20_slice1 to row20_slice3 for the other slices)
  row20_every    the set of every watch write to row 20 is dropped

Faults for the watch write under a snoop stream of DR-18:
  behind_snoops  a watch write's set goes behind every snoop set
  behind_checks  the same, and snoop checks go on while the set waits
"""
import shutil
import sys
from pathlib import Path

FAULTS = ["stale_clear", "visit_range", "mark_alone", "stale_issue",
          "invalid_mark", "row20_slice0", "row20_slice1", "row20_slice2", "row20_slice3",
          "row20_every", "behind_snoops", "behind_checks"]

EDITS = {
    "top/dvu_drr.v": [
        # The switches, read once at time zero
        ("    reg [4*SLOTS-1:0] busy_seen;\n",
         "    reg [4*SLOTS-1:0] busy_seen;\n"
         "    reg fault_stale_clear, fault_visit_range, fault_mark_alone, fault_stale_issue;\n"
         "    initial begin\n"
         "        fault_stale_clear = $test$plusargs(\"fault=stale_clear\");\n"
         "        fault_visit_range = $test$plusargs(\"fault=visit_range\");\n"
         "        fault_mark_alone = $test$plusargs(\"fault=mark_alone\");\n"
         "        fault_stale_issue = $test$plusargs(\"fault=stale_issue\");\n"
         "    end\n"),
        ("    assign result_clears = result_valid & ~result_more & ~result_stale;\n",
         "    assign result_clears = result_valid & ~result_more & ~(result_stale & {4{~fault_stale_clear}});\n"),
        ("                    if (mark_valid && mark_range && (tag_take[s][e] ?",
         "                    if (!fault_mark_alone && mark_valid && mark_range && (tag_take[s][e] ?"),
        ("                if (mark_valid && mark_range && (slot_tenant[v] == mark_tenant)) begin\n",
         "                if (!fault_visit_range && !fault_mark_alone && mark_valid && mark_range && (slot_tenant[v] == mark_tenant)) begin\n"),
        ("deficit_positive[v] && !stale_seen[4*v + s];\n",
         "deficit_positive[v] && !(stale_seen[4*v + s] && !fault_stale_issue);\n"),
    ],
    "top/dvu_regs.v": [
        ("    reg [7:0]  watch_group_tenant;\n",
         "    reg [7:0]  watch_group_tenant;\n"
         "    reg        fault_invalid_mark;\n"
         "    initial begin\n"
         "        fault_invalid_mark = $test$plusargs(\"fault=invalid_mark\");\n"
         "    end\n"),
        ("mark_valid <= cfg_write && watch_group_valid && watch_rises;\n",
         "mark_valid <= cfg_write && (watch_group_valid || fault_invalid_mark) && watch_rises;\n"),
    ],
    # The row 20 faults need each slice to know its index
    "top/dvu.v": [
        (f"    dvu_slice u_slice{index} (\n", f"    dvu_slice #(.SLICE_INDEX({index})) u_slice{index} (\n")
        for index in range(4)
    ],
    "slice/dvu_slice.v": [
        ("    parameter ENGINES = `DVU_ENGINES\n) (\n",
         "    parameter ENGINES = `DVU_ENGINES,\n    parameter SLICE_INDEX = 0\n) (\n"),
        ("    dvu_slice_cfg u_cfg (\n",
         "    dvu_slice_cfg #(.SLICE_INDEX(SLICE_INDEX)) u_cfg (\n"),
    ],
    "slice/dvu_slice_cfg.v": [
        ("module dvu_slice_cfg (\n",
         "module dvu_slice_cfg #(\n    parameter SLICE_INDEX = 0\n) (\n"),
        ("    assign watch_set = (access_phase == ACCESS_DATA) && access_is_write && (raised != 32'd0);\n",
         "    assign watch_set = (access_phase == ACCESS_DATA) && access_is_write && (raised != 32'd0);\n"
         "\n"
         "    reg [3:0] fault_row20_slice;\n"
         "    reg       fault_row20_every, fault_behind_snoops, fault_behind_checks;\n"
         "    initial begin\n"
         "        fault_row20_slice[0] = $test$plusargs(\"fault=row20_slice0\");\n"
         "        fault_row20_slice[1] = $test$plusargs(\"fault=row20_slice1\");\n"
         "        fault_row20_slice[2] = $test$plusargs(\"fault=row20_slice2\");\n"
         "        fault_row20_slice[3] = $test$plusargs(\"fault=row20_slice3\");\n"
         "        fault_row20_every = $test$plusargs(\"fault=row20_every\");\n"
         "        fault_behind_snoops = $test$plusargs(\"fault=behind_snoops\");\n"
         "        fault_behind_checks = $test$plusargs(\"fault=behind_checks\");\n"
         "    end\n"
         "\n"
         "    reg  row20_dropped;\n"
         "    wire row20_drop;\n"
         "\n"
         "    assign row20_drop = (access_row_held == 8'd20) && (fault_row20_every || (fault_row20_slice[SLICE_INDEX] && !row20_dropped));\n"
         "\n"
         "    always @(posedge clk) begin\n"
         "        if (!reset_n) begin\n"
         "            row20_dropped <= 1'b0;\n"
         "        end else if (watch_set && row20_drop) begin\n"
         "            row20_dropped <= 1'b1;\n"
         "        end\n"
         "    end\n"),
        ("            end else if (watch_set) begin\n                low_valid <= !access_word_held[1];\n",
         "            end else if (watch_set && !row20_drop) begin\n                low_valid <= !access_word_held[1];\n"),
        ("    assign copy_first = (mode == READY);\n",
         "    assign copy_first = (mode == READY) && !fault_behind_snoops && !fault_behind_checks;\n"),
        ("    assign watch_grant = ready_idle && !bist_pending",
         "    assign watch_grant = (ready_idle || (fault_behind_checks && (mode == READY) && (access_phase == ACCESS_SET)))"
         " && !bist_pending"),
        # The slice's own check stops the run at the first snoop check beside an access,
        # so it is relaxed with the fault to let the bench's check of the access be judged
        ("watch_port_free: assert (!(watch_grant && (copy_issue || (access_phase != ACCESS_IDLE) ||",
         "watch_port_free: assert (!(watch_grant && (copy_issue"
         " || ((access_phase != ACCESS_IDLE) && !(fault_behind_checks && (access_phase == ACCESS_SET))) ||"),
    ],
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    for name in FAULTS:
        for other in FAULTS:
            if other != name and other.startswith(name):
                sys.exit(f"plant.py: fault {name} is a prefix of {other}")
    src, out = Path(sys.argv[1]), Path(sys.argv[2])
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(src, out)
    for name, edits in EDITS.items():
        path = out / name
        text = path.read_text()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"plant.py: {name}: expected one match, found {count}: {old.strip()[:70]}")
            text = text.replace(old, new)
        path.write_text(text)
    print(f"plant.py: {len(FAULTS)} faults planted in {out}")


if __name__ == "__main__":
    main()
