#!/usr/bin/env python3
# Reach of the top's assertions

import argparse
import hashlib
import json
import pathlib
import re
import shutil
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parent.parent
BIND = PROJECT / "tests" / "assertion_reach_bind.sv"
BENCH = "tb/bcp_top_tb.sv"

# Build without C++ optimization, as make assertion-cases does, since the run is short.
VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "bcp_top_tb",
             "--timescale", "1ns/1ps", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
RUN_OPTIONS = ["+period_ns=1.176", "+verilator+error+limit+1000"]


def say(message):
    print(f"assertion-reach: {message}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Build the top bench with counters bound to the cases of "
                                     "settings_held_for_grant and cut_counts_old_grant, run it, and fail when "
                                     "either case is not reached.")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--bench-patch", default="none",
                        help="patch to the top bench, or none")
    parser.add_argument("--test", default="assertions_reached", help="testbench run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl-patch", help="planted fault in a copy of the RTL")
    parser.add_argument("--expect-fire", help="pass only when this assertion fires")
    parser.add_argument("--jobs", type=int, default=8)
    return parser.parse_args()


def apply_patch(folder, patch):
    subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(folder),
                    "-i", str(patch)], check=True)


# Copy the bench and, with a planted fault, the RTL, and patch the copies.
def prepare_sources(arguments, source):
    if source.exists():
        shutil.rmtree(source)
    (source / "tb").mkdir(parents=True)
    shutil.copy(PROJECT / BENCH, source / BENCH)
    if arguments.bench_patch != "none":
        apply_patch(source, PROJECT / arguments.bench_patch)
    rtl_files = json.loads((PROJECT / "designs" / "bcp_top.json").read_text())["files"]
    if arguments.rtl_patch:
        shutil.copytree(PROJECT / "rtl", source / "rtl")
        apply_patch(source, PROJECT / arguments.rtl_patch)
        rtl = [source / name for name in rtl_files]
    else:
        rtl = [PROJECT / name for name in rtl_files]
    models = sorted((PROJECT / "sim").glob("*.v"))
    return models + rtl + [PROJECT / "model" / "bcp_ref_pkg.sv", source / BENCH, BIND]


# Build again only when a source or the command changes.
def build(arguments, work, files):
    command = VERILATOR + ["-j", str(arguments.jobs), "-Mdir", str(work / "obj"), "-o", "bench"] + [str(f) for f in files]
    digest = hashlib.sha256(" ".join(VERILATOR).encode())
    for name in files:
        digest.update(pathlib.Path(name).read_bytes())
    stamp = work / "build.stamp"
    if stamp.exists() and stamp.read_text() == digest.hexdigest() and (work / "obj" / "bench").exists():
        say(f"bench in {work} is up to date")
        return
    say(f"building the bench in {work}")
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("".join((work / "build.log").read_text().splitlines(keepends=True)[-20:]))
        sys.exit("assertion-reach: build failed")
    stamp.write_text(digest.hexdigest())


def counts(log, name):
    match = re.search(rf"^REACH {name} (.*)$", log, re.MULTILINE)
    if not match:
        return None
    words = match.group(1).split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    files = prepare_sources(arguments, work / "source")
    build(arguments, work, files)

    # run the bench
    log_path = work / f"{arguments.test}_seed{arguments.seed}.log"
    say(f"running test={arguments.test} at seed {arguments.seed}")
    with open(log_path, "w") as log:
        subprocess.run([str(work / "obj" / "bench"), f"+test={arguments.test}", f"+seed={arguments.seed}"]
                       + RUN_OPTIONS, stdout=log, stderr=subprocess.STDOUT)
    log = log_path.read_text()
    fired = sorted(set(re.findall(r"Assertion failed in bcp_top_tb\.dut\.\S*?(\w+):", log)))
    verdict = re.findall(r"^BENCH (PASS|FAIL)", log, re.MULTILINE)
    say(f"bench {verdict[-1] if verdict else 'ended without a verdict'}, assertions fired: {' '.join(fired) or 'none'}")

    # a planted fault must be caught by the named assertion
    if arguments.expect_fire:
        first = re.search(rf"^.*Assertion failed in \S*\.{arguments.expect_fire}:.*$", log, re.MULTILINE)
        if not first:
            sys.exit(f"assertion-reach: {arguments.expect_fire} did not fire on {arguments.rtl_patch}")
        say(first.group(0).strip())
        say(f"{arguments.expect_fire} fired on {arguments.rtl_patch}")
        return

    # the unmodified RTL must pass with no assertion, and reach both cases
    hold = counts(log, "settings_held_for_grant")
    cut = counts(log, "cut_counts_old_grant")
    problems = []
    if verdict != ["PASS"]:
        problems.append("the bench did not pass")
    if fired:
        problems.append(f"assertions fired: {' '.join(fired)}")
    if hold is None or cut is None:
        problems.append("the counters gave no totals")
    else:
        say("settings_held_for_grant: {settings_writes} settings writes, {held_writes} held while a grant write of "
            "their group was open, for {held_cycles} cycles, and {passed_after_hold} passed after the hold".format(**hold))
        say("cut_counts_old_grant: {cut_writes} cuts written, {cut_checks} counts of a port during its cut, "
            "{before_ack} before the acknowledge, {old_differs_from_new} of them where the old and new grant "
            "differ".format(**cut))
        if hold["held_writes"] == 0 or hold["held_cycles"] == 0 or hold["passed_after_hold"] == 0:
            problems.append("no settings write was held for an open grant write of its group")
        if cut["old_differs_from_new"] == 0:
            problems.append("no port was counted during its open cut with the old and new grant apart")
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        sys.exit(1)
    say(f"PASS test={arguments.test} at seed {arguments.seed} reaches both cases")


if __name__ == "__main__":
    main()
