#!/usr/bin/env python3
# Equivalence verdict and compare points
import json
import sys


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"equivalence: FAIL cannot read {path}: {error}")
        return 1

    # count the compare points
    comparison = report.get("comparison")
    verdict = report.get("verdict")
    if not isinstance(comparison, dict) or verdict is None:
        print(f"equivalence: FAIL {path} has no verdict or comparison section")
        return 1
    try:
        comparable = int(comparison["compare_points_comparable"])
        compared = int(comparison["compare_points_compared"])
        differences = int(comparison["differences_found"])
    except (KeyError, TypeError, ValueError) as error:
        print(f"equivalence: FAIL unreadable compare point counts in {path}: {error}")
        return 1
    undecided = comparable - compared
    counted = report.get("counted", {})
    print(f"equivalence: verdict {verdict}, exit code {report.get('exit_code')}")
    print(f"equivalence: {compared} of {comparable} compare points proved, {undecided} undecided, "
          f"{differences} differences")
    print(f"equivalence: {counted.get('outputs_compared', '?')} outputs and "
          f"{counted.get('box_pins_compared', '?')} SRAM pins compared, registers {counted.get('stores', '?')}")
    for assumption in report.get("assumes", []):
        print(f"equivalence: assumes {assumption}")

    # Pass only a proof of every point.
    if verdict != "EQUIVALENT" or report.get("exit_code") != 0 or undecided != 0 or differences != 0 \
            or comparable == 0:
        reason = report.get("why") or ", ".join(str(item) for item in report.get("reasons", []))
        print(f"equivalence: FAIL verdict {verdict}, {compared} of {comparable} compare points proved, "
              f"{undecided} undecided, {differences} differences" + (f" ({reason})" if reason else ""))
        return 1
    print("equivalence: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: equivalence_report.py REPORT.json")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
