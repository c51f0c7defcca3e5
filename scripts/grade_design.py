# Design description of a speed grade

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--constraints", required=True, help="folder of the grade's mode constraints")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# Take the base description, with the grade's clock and constraints
with open("design.json") as source:
    design = json.load(source)
for clock in design["clocks"]:
    clock["period_ns"] = args.period_ns
    clock["target_ns"] = args.period_ns
design["flow"]["sdc"] = [f"{args.constraints}/func.sdc"]

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"grade_design: wrote {args.output} with a {args.period_ns} ns clock")
