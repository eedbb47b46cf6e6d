#!/usr/bin/env python3
"""Build the queue store testbench against an RTL folder and run case files on it."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

TB_DIR = pathlib.Path(__file__).resolve().parent
ROOT = TB_DIR.parents[1]
CASE_TIME_LIMIT = 60


def build(rtl_dir, build_dir):
    """Return the simulator binary, or None after printing why it did not build."""
    binary = build_dir / "obj" / "Vqueue_store"
    log = build_dir / "logs" / "build.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    binary.unlink(missing_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", "3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "queue_store", "--Mdir", str(build_dir / "obj"), "-o", "Vqueue_store",
               "-CFLAGS", "-O2 -std=c++17", "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1",
               str(rtl_dir / "tme_pkg.sv"), str(rtl_dir / "queue_store.sv"), str(TB_DIR / "tb_queue_store.cpp")]
    with log.open("w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status == 0 and binary.exists():
        return binary
    print(f"BUILD FAILED, see {log}")
    for line in log.read_text(errors="replace").splitlines():
        if "%Error" in line or "error:" in line:
            print(f"    {line}")
    return None


def run_case(binary, build_dir, case_file):
    """Run one case and return True when it passed."""
    name = pathlib.Path(case_file).stem
    log = build_dir / "logs" / f"{name}.log"
    start = time.monotonic()
    try:
        with log.open("w") as output:
            status = subprocess.run([str(binary), f"+case={case_file}"], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=CASE_TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if re.match(r"(latency|fill|fairness|figures):", line):
            print(f"    {line}")
    if status == 0 and lines and lines[-1] == f"PASS {name}":
        print(f"PASS {name} ({seconds:.1f} s)")
        return True
    verdict = f"timed out after {CASE_TIME_LIMIT} s" if status is None else f"exit {status}"
    print(f"FAIL {name} ({seconds:.1f} s, {verdict}), log {log}")
    for line in [line for line in lines if re.match(r"(ERROR|errors:|%Error)", line)][:12]:
        print(f"    {line}")
    return False


def run_all(rtl_dir, build_dir, cases):
    """Build and run every case; return the number that failed (every case when the build fails)."""
    binary = build(rtl_dir, build_dir)
    if binary is None:
        for case_file in cases:
            print(f"FAIL {pathlib.Path(case_file).stem} (not built)")
        return len(cases)
    return sum(not run_case(binary, build_dir, case_file) for case_file in cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", default=os.environ.get("RTL_DIR", str(ROOT / "rtl")))
    parser.add_argument("cases", nargs="*")
    options = parser.parse_args()
    if not options.cases:
        print("FAIL no case files")
        return 1
    failed = run_all(pathlib.Path(options.rtl), pathlib.Path(options.build), options.cases)
    print(f"{len(options.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
