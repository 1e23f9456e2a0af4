#!/usr/bin/env python3
# =============================================================================
# check_selftest.py
# Each project check run on a bad input
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import (CheckError, Connectivity, cell_libraries, read_liberty, read_netlist,
                           run_logged)
import check_scan

PYTHON = sys.executable
GROUPS = ["fourstate", "scan", "gating", "vt", "clock", "power", "gate-hold", "window-taps", "delay-writes"]


# =============================================================================
# Bad inputs
# =============================================================================

def replace_in_statement(text, instance, old, new):
    """Replaces text inside the statement of one instance."""
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else \
        r"\b" + re.escape(instance) + r"\b"
    match = re.search(r"(?m)^[ \t]*\S+\s+" + name + r"\s*\(", text)
    if not match:
        raise CheckError("instance %s not found in the netlist text" % instance)
    end = text.index(";", match.end())
    statement = text[match.start():end]
    changed = statement.replace(old, new, 1)
    if changed == statement:
        raise CheckError("'%s' not found in the statement of %s" % (old, instance))
    return text[:match.start()] + changed + text[end:]


def unknown_driver_netlist(source, target, model_path):
    """The cell that drives ring_out_valid is swapped for one whose output is unknown."""
    cells = read_liberty(cell_libraries())
    netlist = read_netlist(source)
    connectivity = Connectivity(netlist, cells)
    driver = connectivity.driver("ring_out_valid")
    if driver is None or driver[0] is None:
        raise CheckError("ring_out_valid has no cell driver")
    instance = driver[0]
    cell_name = netlist.instances[instance][0]
    cell = cells[cell_name]
    with open(model_path, "w") as handle:
        handle.write("module SELFTEST_UNKNOWN (%s);\n" % ", ".join(cell.outputs() + cell.inputs()))
        handle.write("  output %s;\n  input %s;\n" % (", ".join(cell.outputs()), ", ".join(cell.inputs())))
        for pin in cell.outputs():
            handle.write("  assign %s = 1'bx;\n" % pin)
        handle.write("endmodule\n")
    with open(source) as handle:
        text = handle.read()
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance)
    text, count = re.subn(r"(?m)^([ \t]*)" + re.escape(cell_name) + r"(\s+" + name + r")",
                          r"\1SELFTEST_UNKNOWN\2", text, count=1)
    if count != 1:
        raise CheckError("instance %s not found in the netlist text" % instance)
    with open(target, "w") as handle:
        handle.write(text)
    return instance


def cut_chain_netlist(source, target):
    """The scan input of a flop in the middle of chain 3 is tied low."""
    cells = read_liberty(cell_libraries())
    netlist = read_netlist(source)
    connectivity = Connectivity(netlist, cells)
    flops, _ = check_scan.trace_chain(connectivity, 3)
    victim = flops[len(flops) // 2]
    net = netlist.instances[victim][1]["SI"]
    with open(source) as handle:
        text = handle.read()
    written = ("\\" + net + " ") if re.search(r"[^\w\[\]]", net) else net
    text = replace_in_statement(text, victim, ".SI(%s)" % written, ".SI(1'b0)")
    with open(target, "w") as handle:
        handle.write(text)
    return victim


def untied_spare_netlist(source, target):
    """The data input of the first spare flop reads scan_en in place of its tie."""
    netlist = read_netlist(source)
    spares = sorted(name for name, (cell, _) in netlist.instances.items()
                    if name.startswith("spare_") and cell.startswith("SDFH"))
    if not spares:
        return None
    victim = spares[0]
    net = netlist.instances[victim][1]["D"]
    with open(source) as handle:
        text = handle.read()
    text = replace_in_statement(text, victim, ".D(%s)" % net, ".D(scan_en)")
    with open(target, "w") as handle:
        handle.write(text)
    return victim


def all_slvt_netlist(source, target):
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_[LR](\s)", r"_ASAP7_75t_SL\1", text))


# =============================================================================
# Runs
# =============================================================================

def run_case(name, command, expected, work, environment=None):
    log_path = os.path.join(work, name + ".log")
    env = dict(os.environ)
    env.update(environment or {})
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env).returncode
    with open(log_path) as log:
        text = log.read()
    verdicts = [line for line in text.splitlines() if re.match(r"check-[\w-]+: (PASS|FAIL)", line)]
    shown = status != 0 and any("FAIL" in line for line in verdicts) and re.search(expected, text)
    setting = " ".join("%s=%s" % item for item in (environment or {}).items())
    print("selftest %-22s %s%s" % (name, "failed as it must" if shown else "NOT SHOWN",
                                   " (%s)" % setting if setting else ""))
    for line in verdicts:
        print("    " + line)
    if not shown:
        print("    exit %s, expected /%s/, see %s" % (status, expected, log_path))
    return bool(shown)


def main():
    parser = argparse.ArgumentParser(description="project checks on bad inputs")
    parser.add_argument("--simulator", help="needed by the fourstate and scan groups")
    parser.add_argument("--timer", help="needed by the clock group")
    parser.add_argument("--synth", default="build/synth/clarinet_srs.v")
    parser.add_argument("--netlist", default="build/flow/6_final.v")
    parser.add_argument("--def", dest="def_file", default="build/flow/6_final.def")
    parser.add_argument("--spef", default="")
    parser.add_argument("--power-work", default="build/checks/power",
                        help="folder of the last power run, whose log is judged again")
    parser.add_argument("--work", default="build/checks/selftest")
    parser.add_argument("--only", action="append", choices=GROUPS,
                        help="run this group of bad inputs alone (repeatable)")
    args = parser.parse_args()
    groups = args.only or GROUPS
    if args.simulator is None and {"fourstate", "scan"} & set(groups):
        parser.error("the fourstate and scan groups need --simulator")
    if args.timer is None and "clock" in groups:
        parser.error("the clock group needs --timer")
    os.makedirs(args.work, exist_ok=True)
    scripts = os.path.dirname(os.path.abspath(__file__))
    shown = []

    def prepared(name, function, *function_args):
        try:
            return function(*function_args) or True
        except (CheckError, OSError, KeyError) as error:
            print("selftest %-22s NOT SHOWN, no bad input: %s" % (name, error))
            shown.append(False)
            return None

    # Four-state: an unknown driver on ring_out_valid
    if "fourstate" in groups:
        unknown = os.path.join(args.work, "unknown_driver.v")
        model = os.path.join(args.work, "unknown_cell.v")
        if prepared("fourstate-unknown", unknown_driver_netlist, args.synth, unknown, model):
            shown.append(run_case("fourstate-unknown",
                                  [PYTHON, os.path.join(scripts, "check_fourstate.py"),
                                   "--simulator", args.simulator, "--netlist", "bad=" + unknown,
                                   "--model", model, "--work", os.path.join(args.work, "fourstate")],
                                  r"[1-9]\d* of \d+ ring_clk cycles", args.work))

    # Scan: a chain cut in the middle
    if "scan" in groups:
        cut = os.path.join(args.work, "cut_chain.v")
        if prepared("scan-cut", cut_chain_netlist, args.netlist, cut):
            shown.append(run_case("scan-cut",
                                  [PYTHON, os.path.join(scripts, "check_scan.py"),
                                   "--simulator", args.simulator, "--netlist", cut,
                                   "--work", os.path.join(args.work, "scan")],
                                  r"chain 3 is cut", args.work))

    # Scan: a spare flop with an input that no tie drives. A netlist without
    # spare flops, such as release 1.0's, has no such input to make.
    if "scan" in groups:
        untied = os.path.join(args.work, "untied_spare.v")
        victim = prepared("scan-spare", untied_spare_netlist, args.netlist, untied)
        if victim is True:
            print("selftest %-22s skipped, the netlist has no spare flop" % "scan-spare")
        elif victim:
            shown.append(run_case("scan-spare",
                                  [PYTHON, os.path.join(scripts, "check_scan.py"),
                                   "--simulator", args.simulator, "--netlist", untied,
                                   "--work", os.path.join(args.work, "scan_spare")],
                                  r"on no chain, such as " + re.escape(victim), args.work))

    # Clock gating: a tightened limit, and a looser one refused
    if "gating" in groups:
        shown.append(run_case("gating-tightened",
                              [PYTHON, os.path.join(scripts, "check_gating.py"), args.netlist],
                              r"limit 99\.9%", args.work, {"CHECK_GATING_MIN_PCT": "99.9"}))
        shown.append(run_case("gating-loosened",
                              [PYTHON, os.path.join(scripts, "check_gating.py"), args.netlist],
                              r"looser than the specification", args.work, {"CHECK_GATING_MIN_PCT": "50"}))

    # Threshold flavours: every cell made SLVT
    if "vt" in groups:
        slvt = os.path.join(args.work, "all_slvt.v")
        if prepared("vt-all-slvt", all_slvt_netlist, args.netlist, slvt):
            shown.append(run_case("vt-all-slvt", [PYTHON, os.path.join(scripts, "check_vt.py"), slvt],
                                  r"SLVT 100\.0%", args.work))

    # Insertion delay: a tightened limit
    if "clock" in groups:
        shown.append(run_case("clock-tightened",
                              args.timer.split() + [os.path.join(scripts, "check_clock.tcl")],
                              r"pins over the limit", args.work,
                              {"CHECK_DEF": args.def_file, "CHECK_SPEF": args.spef,
                               "CHECK_CLOCK_MAX_PS": "100"}))

    # Power: the last run's figures against tightened limits
    if "power" in groups:
        shown.append(run_case("power-tightened",
                              [PYTHON, os.path.join(scripts, "check_power.py"), "--simulator", "unused",
                               "--timer", "unused", "--reuse", "--keep", "--work", args.power_work,
                               "--netlist", args.netlist, "--def", args.def_file],
                              r"idle over its limit; quarter load over its limit", args.work,
                              {"CHECK_POWER_IDLE_MAX_PCT": "0.1", "CHECK_POWER_QUARTER_MAX_PCT": "0.1"}))

    # Gate hold: a self-clearing register left out of the report's busy, the
    # report's busy left out of the history gate's enable, a signal that
    # reaches registers named as one that reaches enables only, and a history
    # bank's read guard that selects another bank
    if "gate-hold" in groups:
        check = [PYTHON, os.path.join(scripts, "check_gate_hold.py")]
        shown.append(run_case("gate-hold-register",
                              check + ["--edit", "rtl/srs_report.sv", "384", "|| report_sent;", ";",
                                       "--work", os.path.join(args.work, "gate_hold_register")],
                              r"FAIL register u_report\.report_sent changes while u_report_clock_gate is closed",
                              args.work))
        shown.append(run_case("gate-hold-sram",
                              check + ["--edit", "rtl/srs_back_end.sv", "129", " || report_busy;", ";",
                                       "--work", os.path.join(args.work, "gate_hold_sram")],
                              r"FAIL SRAM u_history\.g_bank\[0\]\.u_sram\.u_macro is selected while "
                              r"u_history_clock_gate is closed", args.work))
        shown.append(run_case("gate-hold-fanout",
                              check + ["--only-enables", "report_busy", "--only-enables", "push_valid",
                                       "--work", os.path.join(args.work, "gate_hold_fanout")],
                              r"FAIL push_valid reaches u_report\.g_queue\[0\]\.entry pin D", args.work))
        shown.append(run_case("gate-hold-read",
                              check + ["--read-guard", "u_history.g_bank[1].u_sram.u_macro", "u_report.read_pending",
                                       "u_history.read_bank_last", "2",
                                       "--work", os.path.join(args.work, "gate_hold_read")],
                              r"FAIL read data reach u_report\.\S+ pin D while u_report\.read_pending && "
                              r"u_history\.read_bank_last in \{2\} is low", args.work))

    # Window taps: the reorder buffer's valid changed at index 1 instead of 0,
    # a window latch that loads without a valid sample, and the LS gate's
    # enable without run
    if "window-taps" in groups:
        check = [PYTHON, os.path.join(scripts, "check_window_taps.py"), "--seconds", "300"]
        shown.append(run_case("window-taps-stream",
                              check + ["--edit", "rtl/srs_reorder.sv", "112", "6'd0", "6'd1",
                                       "--work", os.path.join(args.work, "window_taps_stream")],
                              r"FAIL a window is latched without 3 valid stream cycles before it", args.work))
        shown.append(run_case("window-taps-latch",
                              check + ["--edit", "rtl/srs_shift_sep.sv", "90", "if (window_load)",
                                       "if (run && window_end)",
                                       "--work", os.path.join(args.work, "window_taps_latch")],
                              r"FAIL register or pin u_back_end\.u_shift_sep\.\w+ takes the taps in a cycle "
                              r"that latches no window", args.work))
        shown.append(run_case("window-taps-enable",
                              check + ["--edit", "rtl/clarinet_srs.sv", "156", "reset || run ||", "reset ||",
                                       "--work", os.path.join(args.work, "window_taps_enable")],
                              r"FAIL the enable of u_ls_clock_gate\.u_cell can be low while run or reset is high",
                              args.work))

    # Delay writes: the first IFFT stage without the words that clear the
    # valid bits after a valid frame, an output valid taken from the memory in
    # the second half, and an output load in every lower-half cycle
    if "delay-writes" in groups:
        check = [PYTHON, os.path.join(scripts, "check_delay_writes.py"), "--seconds", "900"]
        stage = "rtl/srs_ifft_first_stage.sv"
        shown.append(run_case("delay-writes-clear",
                              check + ["--edit", stage, "103", " || (write_index[5] && write_previous_valid)", "",
                                       "--work", os.path.join(args.work, "delay_writes_clear")],
                              r"FAIL the output valid differs", args.work))
        shown.append(run_case("delay-writes-valid",
                              check + ["--edit", stage, "232", "sample_index[5] ? sample_valid : delayed_valid",
                                       "delayed_valid", "--work", os.path.join(args.work, "delay_writes_valid")],
                              r"FAIL the memory's valid bit reaches u_ifft\.u_stage1\.out_valid outside", args.work))
        shown.append(run_case("delay-writes-load",
                              check + ["--edit", stage, "241", "sample_previous_valid)", "1'b1)",
                                       "--work", os.path.join(args.work, "delay_writes_load")],
                              r"FAIL an output load takes a dirty word", args.work))

    missing = shown.count(False)
    if missing:
        print("check-selftest: FAIL %d of %d bad inputs not seen to fail" % (missing, len(shown)))
        return 1
    print("check-selftest: PASS all %d bad inputs seen to fail" % len(shown))
    return 0


if __name__ == "__main__":
    sys.exit(main())
