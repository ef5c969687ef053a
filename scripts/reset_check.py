#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import sys

from simulation import Tally, add_run_arguments, simulate, write_file_list

OUTPUTS = {"bcp_group": 14, "bcp_top": 13}


def run(tally, label, level, files, arguments):
    """Simulate one level from reset with idle inputs and judge every control output it reports."""
    work = os.path.join(arguments.work, label.replace("/", "_"))
    os.makedirs(work, exist_ok=True)
    missing = [path for path in files + [arguments.bench] if not os.path.isfile(path)]
    if not tally.item(not missing and level in OUTPUTS, f"{label} inputs present"
                      + (f": missing {', '.join(missing)}" if missing else "")
                      + ("" if level in OUTPUTS else f": unknown level {level}")):
        return
    file_list = os.path.abspath(os.path.join(work, "reset_check.f"))
    defines = ["RESET_TOP"] if level == "bcp_top" else []
    write_file_list(file_list, defines, [os.path.abspath(path) for path in files + [arguments.bench]])
    print(f"reset_check: {label} simulating from reset", flush=True)
    declared = []
    results = {}
    unparsed = []

    def judge(line):
        text = line.strip()
        if text.startswith("RESET_PROGRESS"):
            print(f"reset_check: {label} {text[15:]}", flush=True)
        elif text.startswith("RESET_OUTPUTS"):
            declared.append(int(text.split()[1]))
        elif text.startswith("RESET_OUTPUT"):
            match = re.match(r"RESET_OUTPUT (\w+) (known|unknown from cycle (-?\d+) of the release: (\S+))$", text)
            if match:
                results[match.group(1)] = match.group(2)
            else:
                unparsed.append(text)
        # Echo the simulator's errors and fatals, capitalized or not
        elif "rror" in text or "atal" in text:
            print(f"reset_check: {label} simulator: {text}", flush=True)

    log_path = os.path.join(work, "reset_check.log")
    status = simulate(arguments.simulate, file_list, "reset_check_tb", [], log_path, work, arguments.timeout, judge)
    complete = status == 0 and declared == [OUTPUTS[level]] and len(results) == OUTPUTS[level] and not unparsed
    if not tally.item(complete, f"{label} simulation reported {len(results)} of {OUTPUTS[level]} outputs"
                      f" (exit {status}, log {log_path})" + (f": unparsed {unparsed[0]}" if unparsed else "")):
        return
    for name, verdict in results.items():
        tally.item(verdict == "known", f"{label} {name} {verdict}")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--run", nargs="+", action="append", required=True, metavar="LABEL LEVEL FILE",
                        help="a label such as bcp_group/rtl, the level's module, then every source file")
    add_run_arguments(parser, 1800)
    arguments = parser.parse_args()

    tally = Tally("reset_check")
    try:
        if tally.item(bool(arguments.simulate), "simulator command given"):
            for label, level, *files in arguments.run:
                run(tally, label, level, files, arguments)
    except Exception as error:
        tally.item(False, f"check stopped: {type(error).__name__}: {error}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
