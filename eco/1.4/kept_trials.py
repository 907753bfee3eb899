#!/usr/bin/env python3
# Kept trial counts for the testbench

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import gme_model as model  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="write the reference model's kept trials of each case result as a package")
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    # Recompute every case, and stop on one whose results the model no longer gives
    lines = []
    for path in arguments.cases:
        name = pathlib.Path(path).stem
        case, expected = model.read_case(path)
        results = model.run_batch(case)
        if [result.words() for result in results] != expected:
            sys.exit("kept_trials: %s: the model's results differ from the case file" % path)
        counts = [result.kept() for result in results]
        lines.append((name, counts))
        print("Kept trials: %-18s %3d in %d results" % (name, sum(counts), len(counts)))

    # write the package
    text = ["// Kept refine trials of each case result", "", "package gme_tb_kept;", ""]
    text += ["  function automatic int kept_results(string name);", "    case (name)"]
    text += ['      "%s": return %d;' % (name, len(counts)) for name, counts in lines]
    text += ["      default: return -1;", "    endcase", "  endfunction", ""]
    text += ["  function automatic int kept_trials(string name, int result);", "    case (name)"]
    for name, counts in lines:
        kept = ["%d: return %d;" % (index, count) for index, count in enumerate(counts) if count]
        if kept:
            text.append('      "%s":' % name)
            text.append("        case (result)")
            text += ["          %s" % entry for entry in kept]
            text.append("          default: return 0;")
            text.append("        endcase")
    text += ["      default: return 0;", "    endcase", "  endfunction", "", "endpackage", ""]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text))
    print("Kept trials: %d cases written to %s" % (len(lines), out))


if __name__ == "__main__":
    main()
