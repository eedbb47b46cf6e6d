#!/usr/bin/env python3
"""Plant each fault of a faults file in a copy of the register block and check that a seed fails."""

import argparse
import pathlib
import shutil
import subprocess
import sys


def read_faults(path):
    faults, fault = [], {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if not line.strip():
            if fault:
                faults.append(fault)
            fault = {}
            continue
        key, separator, value = line.partition(": ")
        if not separator or key not in ("name", "file", "find", "replace") or key in fault:
            sys.exit(f"FAIL {path}:{number}: cannot read '{line}'")
        fault[key] = value
    if fault:
        faults.append(fault)
    for fault in faults:
        if set(fault) != {"name", "file", "find", "replace"}:
            sys.exit(f"FAIL {path}: fault {fault.get('name', '?')} needs name, file, find and replace")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    faults = read_faults(pathlib.Path(options.faults))
    if not faults:
        sys.exit("FAIL no planted faults")
    missed = 0
    for number, fault in enumerate(faults, 1):
        folder = pathlib.Path(options.build) / f"fault{number}"
        rtl = folder / "rtl"
        shutil.rmtree(folder, ignore_errors=True)
        rtl.mkdir(parents=True)
        copies = []
        for name in options.rtl:
            copy = rtl / pathlib.Path(name).name
            shutil.copy(name, copy)
            copies.append(str(copy))
        target = rtl / fault["file"]
        text = target.read_text() if target.exists() else ""
        if text.count(fault["find"].strip()) != 1:
            print(f"FAIL fault '{fault['name']}': its line is not found exactly once in {fault['file']}")
            missed += 1
            continue
        line = next(line for line in text.splitlines() if fault["find"].strip() in line)
        indent = line[: len(line) - len(line.lstrip())]
        target.write_text(text.replace(line, indent + fault["replace"].strip()))
        result = subprocess.run(["tb/reg_block/run.sh", str(folder / "sim"), options.seeds] + copies,
                                capture_output=True, text=True)
        if "does not build" in result.stdout:
            print(f"FAIL fault '{fault['name']}' does not build")
            missed += 1
        elif result.returncode != 0:
            print(f"CAUGHT fault '{fault['name']}'")
        else:
            print(f"MISSED fault '{fault['name']}'")
            missed += 1
    print(f"reg-block-test-bad: {len(faults) - missed} of {len(faults)} planted faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
