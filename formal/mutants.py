#!/usr/bin/env python3
# Mutant copies for the miter proofs

import argparse
import json
import pathlib
import re
import sys

# Each mutant is one edit of one RTL file. A care entry compares that output only through the
# given mask, for an output that its reader takes only in some cycles.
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

    # Write the mutant and both wrappers
    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / f"{module}_mutant.sv").write_text(changed)
    (args.out_dir / "seen.sv").write_text(seen_wrapper(text, module, module, mutant["care"]) +
                                          seen_wrapper(text, module, f"{module}_mutant", mutant["care"]))
    (args.out_dir / "mutant.json").write_text(json.dumps(dict(mutant, name=args.name, line=line), indent=2))
    print(f"mutants: {args.name}, {mutant['file']}:{line}, {module}: {mutant['change']}")
    for port, mask in mutant["care"].items():
        print(f"mutants: {args.name} compares {port} through ({mask})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
