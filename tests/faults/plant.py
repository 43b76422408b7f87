#!/usr/bin/env python3
"""Plant the bench's bad inputs in a copy of the RTL.

Usage: plant.py RTL_DIR OUT_DIR

Copies RTL_DIR to OUT_DIR and edits the copy so that each fault below is
switched on at run time by the plusarg +fault=NAME. With no +fault the copy
behaves as the RTL. Each edit must match its text exactly once, or the
script stops with an error, so a change to the RTL cannot leave a fault
silently unplanted.

Faults (all in the top's round robin, for the range grow case of DR-15):
  stale_clear   a result clears its pair while a tag of its tenant is stale
  visit_range   open visits keep the old range at a range mark
  mark_alone    a range mark leaves open visits and scans in flight alone
  stale_issue   a pair with a stale tag of its tenant is still sent new scans
"""
import shutil
import sys
from pathlib import Path

FAULTS = ["stale_clear", "visit_range", "mark_alone", "stale_issue"]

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
}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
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
