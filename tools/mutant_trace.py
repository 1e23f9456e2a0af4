#!/usr/bin/env python3
# =============================================================================
# mutant_trace.py
# Cycle-by-cycle output comparison of RTL mutants
# =============================================================================

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from mutant_proof import ProofError, edited_rtl  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeram7_256x32.v",
                "tb/macros/fakeregfile_32x46.v"]
BENCH = ["tb/tb_clarinet_srs.sv", "tests/trace_tb.sv"]


def read_list(path):
    edits = {}
    mutants = []
    catches = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = shlex.split(line, comments=True)
            if not words:
                continue
            if words[0] == "edit" and len(words) == 6:
                edits.setdefault(words[1], []).append((words[2], int(words[3]), words[4], words[5]))
            elif words[0] == "trace" and len(words) == 3:
                mutants.append((words[1], words[2]))
            elif words[0] == "catch" and len(words) == 3:
                catches.append((words[1], words[2]))
            else:
                raise ProofError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
    for name, _ in mutants + catches:
        if name not in edits:
            raise ProofError("no edits named %s" % name)
    return edits, mutants, catches


# =============================================================================
# Simulation
# =============================================================================

# One run of the bench; the trace is kept only as its digest and length.
def simulate(design_folder, models, plusargs, label, work, timeout):
    trace = os.path.join(work, label + ".trace")
    files = os.path.join(work, label + ".f")
    with open(files, "w") as handle:
        handle.write("\n".join([models] + [os.path.join(ROOT, path) for path in MACRO_MODELS]
                               + sorted(glob.glob(os.path.join(design_folder, "*.sv")))
                               + [os.path.join(ROOT, path) for path in BENCH]) + "\n")
    words = ["poppy", "sim", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-I" + os.path.join(ROOT, "tb"),
             "--threads", "1", "--top", "trace_tb", "-f", files, "+trace_file=" + trace] + shlex.split(plusargs)
    log_path = os.path.join(work, label + ".log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return label, None, "timed out after %d s" % timeout
    with open(log_path, errors="replace") as log:
        text = log.read()
    verdict = "BENCH PASS" if "BENCH PASS" in text else "BENCH FAIL" if "BENCH FAIL" in text else None
    if not os.path.exists(trace) or verdict is None:
        return label, None, "no trace or no bench verdict (exit %d), see %s" % (status, log_path)
    digest = hashlib.sha256()
    lines = 0
    with open(trace, "rb") as handle:
        for line in handle:
            digest.update(line)
            lines += 1
    os.remove(trace)
    if lines == 0:
        return label, None, "empty trace, see %s" % log_path
    return label, (digest.hexdigest(), lines, verdict), None


# =============================================================================
# Command line
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="compare each listed mutant's outputs with the original's")
    parser.add_argument("list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per run")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    try:
        edits, mutants, catches = read_list(args.list)
        if not mutants and not catches:
            raise ProofError("no mutant or fault listed")
        with open(os.path.join(ROOT, "design.json")) as handle:
            runs = json.load(handle)["bench"]["plusargs"]
        catch_runs = {}
        for name, test in catches:
            found = [index for index, plusargs in enumerate(runs)
                     if ("+test=%s" % test) in shlex.split(plusargs)]
            if len(found) != 1:
                raise ProofError("no single bench run +test=%s for %s" % (test, name))
            catch_runs[name] = found[0]
        sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
        models = os.path.join(work, "cells.v")
        if subprocess.run(["python3", os.path.join(ROOT, "scripts", "check_netlist.py"), models],
                          cwd=ROOT, stdout=subprocess.DEVNULL).returncode != 0:
            raise ProofError("no cell models")
        designs = {"original": os.path.join(work, "original")}
        for name, _ in mutants + catches:
            designs[name] = os.path.join(work, name)
        for name, folder in designs.items():
            if os.path.isdir(folder):
                for old in glob.glob(os.path.join(folder, "*")):
                    os.remove(old)
                os.rmdir(folder)
            edited_rtl(sources, "original" if name == "original" else name, edits, folder)
    except (ProofError, OSError, KeyError, ValueError) as error:
        print("mutant-trace: FAIL %s" % error)
        return 1

    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # A fault is run only in the run that must catch it.
        jobs = [pool.submit(simulate, folder, models, plusargs, "%s_run%02d" % (name, index), work,
                            args.timeout)
                for name, folder in designs.items() for index, plusargs in enumerate(runs)
                if name not in catch_runs or catch_runs[name] == index]
        for job in concurrent.futures.as_completed(jobs):
            label, result, error = job.result()
            if error:
                errors.append("%s: %s" % (label, error))
            else:
                results[label] = result
    if errors:
        for error in sorted(errors):
            print("mutant-trace: FAIL %s" % error)
        return 1

    failed = 0
    for index, plusargs in enumerate(runs):
        _, lines, verdict = results["original_run%02d" % index]
        if verdict != "BENCH PASS":
            print("mutant-trace: FAIL the original fails run %s" % plusargs)
            failed += 1
    for name, number in mutants:
        differing = [runs[index] for index in range(len(runs))
                     if results["%s_run%02d" % (name, index)][0] != results["original_run%02d" % index][0]]
        if differing:
            failed += 1
            print("mutant-trace: FAIL mutant %s (%s) changes the outputs in %d of %d runs, such as %s"
                  % (number, name, len(differing), len(runs), differing[0]))
        else:
            print("mutant-trace: mutant %s (%s) gives the original's outputs in every cycle of %d runs"
                  % (number, name, len(runs)))
    for name, test in catches:
        verdict = results["%s_run%02d" % (name, catch_runs[name])][2]
        if verdict == "BENCH PASS":
            failed += 1
            print("mutant-trace: FAIL fault %s passes run test=%s" % (name, test))
        else:
            print("mutant-trace: fault %s is caught by run test=%s" % (name, test))
    if failed:
        print("mutant-trace: FAIL %d of %d designs" % (failed, len(mutants) + len(catches) + 1))
        return 1
    cycles = sum(results["original_run%02d" % index][1] for index in range(len(runs)))
    print("mutant-trace: PASS %d mutants, %d faults caught, %d runs, %d output samples each"
          % (len(mutants), len(catches), len(runs), cycles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
