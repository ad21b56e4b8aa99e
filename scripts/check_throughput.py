"""Throughput at K = 13 against the specification's limit.

The partition's bench reports the cycles a PRB of its workload run (13 active beams) as the
figure bench_cycles_per_prb of a sign-off report. The specification (section Throughput)
allows 12 K + 8 = 164 core cycles a PRB at K = 13. A missing or unparsed figure fails.

usage: check_throughput.py REPORT_JSON
"""
import json
import math
import sys

LIMIT = 12 * 13 + 8


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        value = report["figures"]["bench_cycles_per_prb"]
        cycles = float(value)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"throughput check: FAIL (no figure bench_cycles_per_prb in {sys.argv[1]}: {error!r})")
        return 1
    if not math.isfinite(cycles) or cycles <= 0:
        print(f"throughput check: FAIL (figure bench_cycles_per_prb is {value!r})")
        return 1
    verdict = "PASS" if cycles <= LIMIT else "FAIL"
    print(f"throughput check: {verdict} ({cycles:.2f} cycles a PRB at K = 13, at most {LIMIT})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
