#!/usr/bin/env python3
# Testbench runs at many seeds

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time


def bench_sources(design, replace):
    """Return the design's and its bench's files, with each replaced folder swapped in."""
    files = []
    for path in design["files"] + design["bench"]["files"]:
        for old, new in replace:
            if path.startswith(old + "/"):
                path = os.path.join(new, path[len(old) + 1:])
        files.append(path)
    return files


def build(name, design, models, replace, work, threads):
    """Build one bench in Verilator and return the path of its binary, or None."""
    bench = design["bench"]
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", bench["top"],
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(threads), "-Mdir", os.path.join(folder, "obj"),
               "-o", "bench"]
    for include in design.get("inc", []) + bench.get("inc", []):
        command.append("-I" + include)
    for define in design.get("defines", []) + bench.get("defines", []):
        command.append("+define+" + define)
    command += models + bench_sources(design, replace)
    log_path = os.path.join(folder, "build.log")
    print(f"seeds: {name} building {bench['top']} in Verilator", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "bench")
    if status != 0 or not os.path.isfile(binary):
        print(f"seeds: {name} build failed (exit {status}, log {log_path})", flush=True)
        return None
    print(f"seeds: {name} built in {time.time() - start:.0f} s", flush=True)
    return binary


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path, status):
    """Pass a run only on exit 0 with BENCH PASS as its last line and no failure printed.
    Verilator's own report follows the bench's last line, with each of its lines led by a dash."""
    try:
        with open(log_path, errors="replace") as log:
            lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    except OSError:
        return False, "no log"
    failures = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line or "%Error" in line]
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or failures:
        reason = failures[0] if failures else (f"exit {status}" if status != 0 else "no BENCH PASS at the end")
        return False, reason
    return True, ""


def run_one(binary, folder, plusargs, seed, period_ns, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(folder, f"{name},seed={seed}.log")
    command = [binary] + plusargs.split() + [f"+seed={seed}", f"+period_ns={period_ns}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            status = "time-out"
    seconds = time.time() - start
    if status == "time-out":
        return name, seed, False, f"time-out after {timeout} s", seconds, log_path
    passed, reason = judge(log_path, status)
    return name, seed, passed, reason, seconds, log_path


def main():
    parser = argparse.ArgumentParser(description="Run each bench's runs at many seeds.")
    parser.add_argument("--bench", action="append", required=True, metavar="NAME",
                        help="a design whose designs/NAME.json lists the bench and its runs")
    parser.add_argument("--seeds", default="1-24", help="seeds as FIRST-LAST or a comma list")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros and cells")
    parser.add_argument("--replace", nargs=2, action="append", default=[], metavar=("FOLDER", "WITH"),
                        help="take the files of FOLDER from WITH, for a planted fault")
    parser.add_argument("--run", action="append", default=[], metavar="TEST",
                        help="run +test=TEST in place of the bench's list, whether the list has it or not")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one run")
    arguments = parser.parse_args()

    if "-" in arguments.seeds:
        first, last = arguments.seeds.split("-")
        seeds = list(range(int(first), int(last) + 1))
    else:
        seeds = [int(seed) for seed in arguments.seeds.split(",")]

    # build every bench first, so that a broken build stops the sweep early
    binaries = {}
    designs = {}
    for name in arguments.bench:
        path = os.path.join("designs", name + ".json")
        if not os.path.isfile(path):
            print(f"seeds: {name} has no {path}", flush=True)
            return 1
        with open(path) as handle:
            designs[name] = json.load(handle)
        binaries[name] = build(name, designs[name], arguments.models, arguments.replace, arguments.work, arguments.jobs)
        if binaries[name] is None:
            return 1

    # run every run at every seed
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for name in arguments.bench:
            design = designs[name]
            period_ns = design["clocks"][0]["period_ns"]
            folder = os.path.join(arguments.work, name)
            runs = [f"+test={test}" for test in arguments.run] if arguments.run else design["bench"]["plusargs"]
            for plusargs in runs:
                for seed in seeds:
                    future = pool.submit(run_one, binaries[name], folder, plusargs, seed, period_ns, arguments.timeout)
                    jobs.append((name, future))
        results = []
        for name, future in jobs:
            run, seed, passed, reason, seconds, log_path = future.result()
            results.append((name, run, seed, passed, reason, log_path))
            verdict = "PASS" if passed else "FAIL"
            detail = "" if passed else f"  {reason} ({log_path})"
            print(f"{verdict}  {name} {run} seed {seed}  {seconds:.1f} s{detail}", flush=True)

    # summary by run, with the seeds that failed
    print(f"seeds: {len(seeds)} seeds ({seeds[0]} to {seeds[-1]}) of each run")
    failed_runs = 0
    runs = []
    for name, run, _, _, _, _ in results:
        if (name, run) not in runs:
            runs.append((name, run))
    for name, run in runs:
        failing = [seed for bench, each, seed, passed, _, _ in results if (bench, each) == (name, run) and not passed]
        failed_runs += bool(failing)
        listed = ", ".join(str(seed) for seed in failing) if failing else "none"
        print(f"  {name:10} {run:20} {len(failing):3d} of {len(seeds)} failing  seeds {listed}")
    passed = sum(result[3] for result in results)
    print(f"seeds: {passed} passed, {len(results) - passed} failed")
    return 1 if failed_runs or not results else 0


if __name__ == "__main__":
    sys.exit(main())
