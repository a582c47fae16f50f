#!/usr/bin/env python3
# Mutant copies for the miter proofs

import argparse
import json
import pathlib
import re
import sys

# Each mutant is one edit of one RTL file. A care entry compares that output only through the
# given mask, for an output that its reader takes only in some cycles. A harness puts the module
# among the parts of the design that it is compared with, read from the listed sources, and a gated
# harness has its clock gates turned into flop enables.
MUTANTS = {
    "4": {
        "file": "rtl/pool_writer.sv",
        "module": "pool_writer",
        "change": "new_block[0] stuck at 0 in the LOAD branch",
        "find": "      mark_control <= |(frame_control & engine_select);\n",
        "replace": "      mark_control <= |(frame_control & engine_select);\n"
                   "      new_block[0] <= 1'b0;\n",
        "care": {},
        "lanes": ["write_request=1", "write_grant=1", "status_valid=1", "written=1", "count_pool_drop=1"],
    },
    "9": {
        "file": "rtl/link_queues.sv",
        "module": "link_queues",
        "change": "eligible_after[3] stuck at 0",
        "find": "      eligible_after[link] = eligible[link] && 4'(link) >= rotate_start;\n",
        "replace": "      eligible_after[link] = link != 3 && eligible[link] && 4'(link) >= rotate_start;\n",
        "care": {},
        "lanes": ["link_enable=1", "link_reset=1", "word_request=1", "word_valid=1", "frame_ready=1",
                  "queued_words=7"],
    },
}

# Survivor 91 alone, and with receive engine 8 behind its gate feeding link 8
MUTANTS["91-writer"] = {
    "file": "rtl/pool_writer.sv",
    "module": "pool_writer",
    "change": "status_valid[8] inverted as the load condition of frame_end[8]",
    "find": "      if (status_valid[l]) begin\n"
            "        frame_begin[l]   <= status_begin[l];\n"
            "        frame_end[l]     <= status_end[l];\n"
            "        frame_control[l] <= status_control[l];\n"
            "      end\n",
    "replace": "      if (status_valid[l]) begin\n"
               "        frame_begin[l]   <= status_begin[l];\n"
               "        frame_control[l] <= status_control[l];\n"
               "      end\n"
               "      if (status_valid[l] != (l == 8)) begin\n"
               "        frame_end[l]     <= status_end[l];\n"
               "      end\n",
    "care": {"desc_wdata": "desc_request ? desc_mask : 32'd0"},
    "lanes": ["write_request=1", "write_grant=1", "status_valid=1", "status_end=1", "written=1",
              "count_pool_drop=1"],
}

MUTANTS["91"] = dict(
    MUTANTS["91-writer"],
    harness="formal/pool_writer_link8.sv",
    sources=["rtl/fcs_update.sv", "rtl/sync_2ff.sv", "rtl/clock_gate.sv", "rtl/e1_rx_engine.sv"],
    gated=True,
)

# Survivor 94 behind its clock gate, and the same term stuck at 0, which stops the engine
MUTANTS["94"] = {
    "file": "rtl/e1_tx_engine.sv",
    "module": "e1_tx_engine",
    "change": "'bit_work || fetch_work' stuck at 1 in the clock request",
    "find": "  assign clock_request = bit_work || fetch_work || stop_work;\n",
    "replace": "  assign clock_request = 1'b1 || stop_work;\n",
    "care": {},
    "lanes": [],
    "harness": "formal/e1_tx_gated.sv",
    "sources": ["rtl/fcs_update.sv", "rtl/clock_gate.sv"],
    "gated": True,
}

MUTANTS["94-stopped"] = dict(
    MUTANTS["94"],
    change="'bit_work || fetch_work' stuck at 0 in the clock request",
    replace="  assign clock_request = 1'b0 || stop_work;\n",
)

# Survivor 9's test case must show nothing on a rewrite of the same line that keeps its function
MUTANTS["9-same"] = dict(
    MUTANTS["9"],
    change="eligible_after[link] with its comparison turned round",
    replace="      eligible_after[link] = eligible[link] && rotate_start <= 4'(link);\n",
)

# Survivor 4 with the descriptor word compared as the descriptor memory takes it
MUTANTS["4-written"] = dict(MUTANTS["4"], care={"desc_wdata": "desc_request ? desc_mask : 32'd0"})

# Observable mutant of the same register, in the branch that feeds LINK
MUTANTS["4-allocate"] = dict(
    MUTANTS["4-written"],
    change="new_block[0] stuck at 0 in the ALLOCATE branch",
    find="      new_block <= alloc_block;\n",
    replace="      new_block <= {alloc_block[8:1], 1'b0};\n",
)


def header(text, module):
    match = re.search(rf"^module {module}\b.*?^\);\n", text, re.S | re.M)
    if not match:
        raise SystemExit(f"mutants: no header of module {module}")
    return match.group(0)


def seen_wrapper(text, module, inner, care):
    # Give the wrapper the module's own ports, and mask the cared outputs
    head = header(text, module).replace(f"module {module}", f"module {inner}_seen", 1)
    lines = [head, ""]
    overrides = []
    for port, mask in care.items():
        match = re.search(rf"output\s+logic\s*(\[[^\]]*\])?\s*{port}\b", head)
        if not match:
            raise SystemExit(f"mutants: {module} has no output {port}")
        lines.append(f"  logic {match.group(1) or ''} {port}_all;")
        overrides.append(f".{port}({port}_all)")
    lines.append("")
    lines.append(f"  {inner} unit ({', '.join(['.*'] + overrides)});")
    for port, mask in care.items():
        lines.append(f"  assign {port} = {port}_all & ({mask});")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("out_dir", type=pathlib.Path)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    args = parser.parse_args()

    mutant = MUTANTS[args.name]
    module = mutant["module"]
    source = args.root / mutant["file"]
    text = source.read_text()

    # Apply the edit, which must match exactly once
    count = text.count(mutant["find"])
    if count != 1:
        print(f"mutants: {args.name} matches {count} times in {source}, expected once")
        return 1
    line = text[:text.index(mutant["find"])].count("\n") + 1
    changed = text.replace(mutant["find"], mutant["replace"])
    changed = re.sub(rf"^module {module}\b", f"module {module}_mutant", changed, count=1, flags=re.M)

    # Copy the harness around the mutant
    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / f"{module}_mutant.sv").write_text(changed)
    top = module
    outer = text
    if "harness" in mutant:
        outer = (args.root / mutant["harness"]).read_text()
        match = re.search(r"^module (\w+)", outer, re.M)
        if not match:
            print(f"mutants: no module in {mutant['harness']}")
            return 1
        top = match.group(1)
        harness_copy, count = re.subn(rf"^(\s*){module}(\s)", rf"\1{module}_mutant\2", outer, flags=re.M)
        if count != 1:
            print(f"mutants: {mutant['harness']} holds {count} instances of {module}, expected one")
            return 1
        harness_copy = re.sub(rf"^module {top}\b", f"module {top}_mutant", harness_copy, count=1, flags=re.M)
        (args.out_dir / f"{top}_mutant.sv").write_text(harness_copy)

    # Write both wrappers and the settings for the miter script
    (args.out_dir / "seen.sv").write_text(seen_wrapper(outer, top, top, mutant["care"]) +
                                          seen_wrapper(outer, top, f"{top}_mutant", mutant["care"]))
    settings = dict(mutant, name=args.name, line=line, top=top)
    settings.setdefault("sources", [])
    settings.setdefault("gated", False)
    (args.out_dir / "mutant.json").write_text(json.dumps(settings, indent=2))
    print(f"mutants: {args.name}, {mutant['file']}:{line}, {module}: {mutant['change']}")
    if top != module:
        print(f"mutants: {args.name} compares the outputs of {top}" + (", gates as enables" if mutant.get("gated") else ""))
    for port, mask in mutant["care"].items():
        print(f"mutants: {args.name} compares {port} through ({mask})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
