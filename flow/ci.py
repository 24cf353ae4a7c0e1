#!/usr/bin/env python3
"""Continuous-integration checks"""

import subprocess
import sys
import time

THREADS = sys.argv[1] if len(sys.argv) > 1 else "4"

STEPS = [
    ("placement", ["make", "--no-print-directory", "place", f"NUM_THREADS={THREADS}"]),
    ("floorplan targets", ["make", "--no-print-directory", "check", f"NUM_THREADS={THREADS}"]),
    ("early sign-off", ["signoff", "run", "signoff/acq.toml", "--early", "build/acq/3_place.odb",
                        "--out", "build/ci/early"]),
    ("release 1.0 faults", ["signoff", "run", "signoff/acq.toml", "--only", "lock,design,faults",
                            "-j", THREADS, "--out", "build/ci/function"]),
    ("release 1.2 sources", ["make", "--no-print-directory", "r12-sources"]),
    ("release 1.2 function", ["signoff", "run", "signoff/acq_r12.toml", "--only", "design,bench,coverage,mutants",
                              "-j", THREADS, "--out", "build/ci/function_r12"]),
]

passed = 0
failed = []
for name, command in STEPS:
    print(f"ci: {name}: {' '.join(command)}", flush=True)
    start = time.time()
    result = subprocess.run(command)
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed += 1
        print(f"ci: {name} passed in {minutes:.1f} min", flush=True)
    else:
        failed.append(name)
        print(f"ci: {name} FAILED (exit {result.returncode}) after {minutes:.1f} min", flush=True)

if failed:
    print(f"ci: failed steps: {', '.join(failed)}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
