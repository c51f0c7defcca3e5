# Supply pins of the timing model
import gzip
import re
import sys

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def die(text):
    print(f"liberty_supply: {text}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    die("usage: liberty_supply.py MODEL_LIB KIT_LIB")
model_path, kit_path = sys.argv[1:]

# Take the corner's rail voltages from the kit's cell library
opener = gzip.open if kit_path.endswith(".gz") else open
voltages = {}
with opener(kit_path, "rt") as kit:
    for line in kit:
        match = re.match(r"\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE+]+)\s*\)\s*;", line)
        if match and match.group(1) in SUPPLIES:
            voltages[match.group(1)] = match.group(2)
        if re.match(r"\s*cell\s*\(", line):
            break
missing = sorted(set(SUPPLIES) - set(voltages))
if missing:
    die(f"{kit_path} has no voltage_map for {missing}")

with open(model_path) as model:
    text = model.read()

# Replace each supply's plain input pin with a pg_pin
for name, kind in SUPPLIES.items():
    pattern = re.compile(r'( *)pin\("?%s"?\) \{\n\s*direction : input;\n\s*capacitance : [\d.]+;\n\s*\}\n' % name)
    replacement = (r"\1pg_pin(%s) {\n\1  pg_type : %s;\n\1  voltage_name : %s;\n\1}\n" % (name, kind, name))
    text, found = pattern.subn(replacement, text)
    if found != 1:
        die(f"{model_path}: plain input pin {name} found {found} times, expected once")

# Declare the rails after the voltage unit
maps = "".join(f"  voltage_map ({name}, {voltages[name]});\n" for name in SUPPLIES)
text, found = re.subn(r'(\n\s*voltage_unit\s*:[^\n]*\n)', lambda match: match.group(1) + maps, text, count=1)
if found != 1:
    die(f"{model_path}: no voltage_unit line to place the voltage maps after")

with open(model_path, "w") as model:
    model.write(text)
rails = ", ".join(f"{name} {voltages[name]} V" for name in SUPPLIES)
print(f"liberty_supply: {model_path}: VDD and VSS as pg_pin, {rails} from {kit_path}")
