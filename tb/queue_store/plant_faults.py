#!/usr/bin/env python3
"""Plant each fault of faults.txt in a copy of the queue store and run the cases on it."""

import argparse
import contextlib
import io
import pathlib
import shutil
import sys

import run_cases

TB_DIR = pathlib.Path(__file__).resolve().parent
ROOT = TB_DIR.parents[1]


def read_faults(path):
    faults = []
    fault = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            if fault:
                faults.append(fault)
            fault = {}
            continue
        if line.startswith("#"):
            continue
        key, separator, value = line.partition(": ")
        if not separator or key not in ("name", "find", "replace") or key in fault:
            sys.exit(f"FAIL {path}:{number}: cannot read '{line}'")
        fault[key] = value
    if fault:
        faults.append(fault)
    for fault in faults:
        if set(fault) != {"name", "find", "replace"}:
            sys.exit(f"FAIL {path}: fault {fault.get('name', '?')} needs name, find and replace")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--faults", default=str(TB_DIR / "faults.txt"))
    parser.add_argument("cases", nargs="+")
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    source = (ROOT / "rtl" / "queue_store.sv").read_text()
    faults = read_faults(pathlib.Path(options.faults))
    if not faults:
        sys.exit("FAIL the fault list holds no faults")

    caught = 0
    for number, fault in enumerate(faults, 1):
        label = f"fault {number} ({fault['name']})"
        occurrences = source.count(fault["find"])
        if occurrences != 1:
            print(f"FAIL {label}: the text to replace is found {occurrences} times in rtl/queue_store.sv")
            continue

        # PLANT
        work = build / f"fault_{number}"
        shutil.rmtree(work, ignore_errors=True)
        (work / "rtl").mkdir(parents=True)
        shutil.copy(ROOT / "rtl" / "tme_pkg.sv", work / "rtl")
        (work / "rtl" / "queue_store.sv").write_text(source.replace(fault["find"], fault["replace"]))

        # RUN
        report = io.StringIO()
        with contextlib.redirect_stdout(report):
            failed = run_cases.run_all(work / "rtl", work / "run", options.cases)
        lines = report.getvalue().splitlines()
        (work / "run.log").write_text(report.getvalue())
        failing = [line.split()[1] for line in lines if line.startswith("FAIL ")]
        if any(line.startswith("BUILD FAILED") for line in lines):
            print(f"FAIL {label}: the faulty copy does not build, see {work / 'run.log'}")
        elif failed:
            caught += 1
            print(f"PASS {label}: caught by {', '.join(failing)}")
            first = next((line.strip() for line in lines if line.startswith("    ERROR")), None)
            if first:
                print(f"    {first}")
        else:
            print(f"FAIL {label}: every case passed, see {work / 'run.log'}")

    print(f"{caught} of {len(faults)} faults caught")
    return 0 if caught == len(faults) else 1


if __name__ == "__main__":
    sys.exit(main())
