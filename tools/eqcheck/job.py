import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--findings", required=True)
parser.add_argument("--libraries", nargs="+", required=True)
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--hints")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"

# A reference whose findings name x (an array read past its end, an open case) lets the
# netlist take any value there, so such an x is a don't-care.
open_values = ("x ", "undriven ", "full_case ", "parallel_case ")
with open(arguments.findings) as findings:
    golden_x = "dont_care" if any(line.startswith(open_values) for line in findings) else "free"

boxes = arguments.reference + ".boxes"
lines = [
    "input_paths:",
    f"  - {quoted([arguments.reference, boxes])}",
    f"  - {quoted([arguments.candidate, boxes])}",
    f"verilog_design1_top: '{arguments.top}'",
    f"verilog_design2_top: '{arguments.top}'",
    f"liberty_files: {quoted(arguments.libraries)}",
    "coarse_cells: true",
    "mode: settled",
    f"clock: {quoted(arguments.clocks)}",
    "constants: {scan_en: 0, test_mode: 0}",
    f"golden_x: {golden_x}",
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
    f"budget_wall_s: {arguments.budget}",
    f"threads: {arguments.threads}",
]
if arguments.hints:
    lines.append(f"hints: {quoted([arguments.hints])}")

# several clocks
# Glitches and crossings between the clocks are then left to the crossing checks.
if len(arguments.clocks) > 1:
    lines.append("control_rule: off")

with open(arguments.output, "w") as job:
    job.write("\n".join(lines) + "\n")
