#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

FLOORS_MW = {"fakeram_256x128": 4.0, "fakeregfile_128x64": 1.5}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def added_power(config):
    """power.macro_mw of a sign-off configuration and the files it includes"""
    added = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        with open(path, "rb") as file:
            settings = tomllib.load(file)
        added |= settings.get("power", {}).get("macro_mw", {})
        includes = settings.get("include", [])
        pending += [Path(name) for name in ([includes] if isinstance(includes, str) else includes)]
    return added


def check(name, report, config):
    if not report.is_file():
        print(f"FAIL {name}: no power report at {report}; run signoff on signoff/{name}.toml first")
        return False
    if not config.is_file():
        print(f"FAIL {name}: no configuration at {config}")
        return False
    lines = report.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        print(f"FAIL {name}: {report} does not have the columns {' '.join(COLUMNS)}")
        return False

    # Sign-off adds power.macro_mw to each copy after it writes the report, so the two add up here.
    added = added_power(config)
    passed = True
    srams = 0
    for line in lines[1:]:
        fields = line.split("\t")
        instance, cell, total = fields[0], fields[1], float(fields[5])
        if cell not in FLOORS_MW:
            continue
        srams += 1
        counted = total * 1000 + added.get(cell, 0.0)
        floor = FLOORS_MW[cell]
        verdict = "ok  " if counted >= floor else "FAIL"
        passed &= counted >= floor
        print(f"{verdict} {name}: {instance} ({cell}) counts {counted:.2f} mW "
              f"({total * 1000:.2f} from Liberty, {added.get(cell, 0.0):.2f} added), floor {floor:.1f} mW")
    if srams == 0:
        print(f"FAIL {name}: no SRAM instance in {report}")
        return False
    return passed


def main():
    parser = argparse.ArgumentParser(description="SRAM power floors in sign-off's power report")
    parser.add_argument("names", nargs="*", default=["quarry_slice"], help="sign-off runs, by configuration name")
    parser.add_argument("--report", type=Path, help="instances.tsv in place of the run's own")
    parser.add_argument("--config", type=Path, help="configuration in place of signoff/NAME.toml")
    arguments = parser.parse_args()
    passed = True
    for name in arguments.names:
        report = arguments.report or Path(f"build/signoff/{name}/power/instances.tsv")
        config = arguments.config or Path(f"signoff/{name}.toml")
        passed &= check(name, report, config)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
