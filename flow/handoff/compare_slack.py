import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 1.0
# A hand-off slack above sign-off's is optimistic, and only rounding is allowed for.
ROUNDING_PS = 0.05

signoff = Path(sys.argv[1])
line_pattern = re.compile(r"^sdc_check (\w+) (\w+) (\w+) setup_ps=(-?[0-9.]+) hold_ps=(-?[0-9.]+)$")
figures = {}
rows = []
failures = []

# A level whose hand-off comes from another configuration's database is named as
# LEVEL=CONFIGURATION before the reports.
configurations = {}
reports = []
for argument in sys.argv[2:]:
    if "=" in argument:
        level, configuration = argument.split("=", 1)
        configurations[level] = configuration
    else:
        reports.append(argument)

for path in reports:
    first = Path(path).read_text().splitlines()[0]
    match = line_pattern.match(first)
    if not match:
        failures.append(f"{path}: unparsed first line '{first}'")
        continue
    level, mode, corner, setup, hold = match.groups()
    configuration = configurations.get(level, level)
    if level not in figures:
        report = signoff / configuration / "report.json"
        if not report.is_file():
            failures.append(f"{level}: no sign-off report {report}")
            figures[level] = {}
            continue
        figures[level] = json.loads(report.read_text())["figures"]
    for check, value in (("setup", float(setup)), ("hold", float(hold))):
        key = f"{check}_slack_{mode}_{corner.upper()}_ns"
        if key not in figures[level]:
            failures.append(f"{level}: sign-off report of {configuration} has no {key}")
            continue
        reference = figures[level][key] * 1000.0
        difference = value - reference
        rows.append((level, configuration, mode, corner, check, reference, value, difference))
        faults = []
        if abs(difference) > TOLERANCE_PS:
            faults.append(f"off by more than {TOLERANCE_PS} ps")
        if difference > ROUNDING_PS:
            faults.append(f"optimistic by more than {ROUNDING_PS} ps")
        if faults:
            failures.append(f"{level} {mode} {corner} {check}: {value:.3f} ps against {reference:.3f} ps "
                            f"of {configuration}, " + " and ".join(faults))

print(f"{'level':<7} {'sign-off':<14} {'mode':<6} {'corner':<6} {'check':<6} {'sign-off_ps':>12} "
      f"{'hand-off_ps':>12} {'diff_ps':>8}")
for level, configuration, mode, corner, check, reference, value, difference in rows:
    print(f"{level:<7} {configuration:<14} {mode:<6} {corner:<6} {check:<6} {reference:12.3f} {value:12.3f} "
          f"{difference:8.3f}")
for failure in failures:
    print(f"FAIL handoff_sdc: {failure}")
if failures or not rows:
    sys.exit(1)
runs = ", ".join(sorted({row[1] for row in rows}))
print(f"PASS handoff_sdc: {len(rows)} figures within {TOLERANCE_PS} ps of sign-off ({runs}), "
      f"none above it by more than {ROUNDING_PS} ps")
