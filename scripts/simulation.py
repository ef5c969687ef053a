# Simulator runs and pass counts of the project's checks

import os
import shlex
import subprocess
import threading


class Tally:

    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"{self.name}: {'PASS' if ok else 'FAIL'} {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def close(self):
        print(f"{self.name}: {self.passed} passed, {self.failed} failed", flush=True)
        return 1 if self.failed or not self.passed else 0


def add_run_arguments(parser, timeout):
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""),
                        help="simulator command, with {files} and {top} filled in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=float, default=timeout)


def write_file_list(path, defines, files):
    with open(path, "w") as listing:
        for define in defines:
            listing.write(f"+define+{define}\n")
        for name in files:
            listing.write(name + "\n")


def simulate(template, file_list, top, plusargs, log_path, work, timeout, on_line):
    """Run the simulator command, pass each line of its output to on_line, and return its exit status."""
    command = template.replace("{files}", file_list).replace("{top}", top)
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command) + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=work)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            on_line(line.rstrip("\n"))
        status = process.wait()
        if not timer.is_alive():
            return "time-out"
        timer.cancel()
        return status
