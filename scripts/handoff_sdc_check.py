#!/usr/bin/env python3
# reads each delivered SDC into a fresh OpenSTA session with the delivered netlist, SPEF and the kit's Liberty, and
# compares its slack with the figures of the session that wrote it; reads every further SPEF and the block's timing
# models in sessions of their own; writes the sessions' scripts and logs into --work
import argparse
import pathlib
import re
import subprocess
import sys

WARNING = re.compile(r"^\s*(Warning|Error)\b|^\s*\[(WARNING|ERROR)", re.IGNORECASE)
SOURCE = re.compile(r"^\s*(source|read_sdc|include)\b.*$", re.MULTILINE)
COMMAND = re.compile(r"^\s*([a-z_]+)\b", re.MULTILINE)
SLACK = re.compile(r"^handoff_sdc_check: slack setup (\S+) hold (\S+)$", re.MULTILINE)
DAMAGES = ("command", "object", "source", "missing", "period")
TOLERANCE_NS = 0.001


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="senna_doa")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cell Liberty of the check's corner")
    parser.add_argument("--corner", default="slow", help="the corner of --liberty and of the first --spef")
    parser.add_argument("--spef", nargs="*", default=[], help="the first is the check's corner; each is read")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--slack", nargs="*", default=[], help="the writing session's figures, one file an SDC")
    parser.add_argument("--models", nargs="*", default=[], help="the block's own timing models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--damage", choices=DAMAGES, help="check a damaged copy of the first SDC instead")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def damaged_copy(sdc, damage, work):
    copy = work / f"damaged_{damage}_{sdc.name}"
    if damage == "missing":
        copy.unlink(missing_ok=True)
        return copy
    text = sdc.read_text()
    if damage == "command":
        text += "set_clock_arrival_window 1.0 [get_clocks clk_core]\n"
    elif damage == "object":
        text, count = re.subn(r"get_ports \{snap_valid\}", "get_ports {snap_strobe}", text)
        if not count:
            sys.exit(f"handoff_sdc_check: {sdc} names no port snap_valid to damage")
    elif damage == "source":
        text = "source /opt/signoff/sdc.tcl\n" + text
    elif damage == "period":
        text, count = re.subn(r"(create_clock -name clk_core -period )7\.3000", r"\g<1>7.2000", text)
        if not count:
            sys.exit(f"handoff_sdc_check: {sdc} has no clk_core period of 7.3000 ns to damage")
    copy.write_text(text)
    return copy


def missing_inputs(paths):
    return [str(path) for path in paths if not path.is_file() or path.stat().st_size == 0]


def tcl_word(path):
    return "{" + str(path) + "}"


def run_session(name, lines, work, timeout):
    script = work / f"{name}.tcl"
    log = work / f"{name}.log"
    script.write_text("\n".join(lines + ["exit 0"]) + "\n")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        return "", [f"session timed out after {timeout} s"]
    output = result.stdout + result.stderr
    log.write_text(output)
    problems = [line.strip() for line in output.splitlines() if WARNING.search(line)]
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode}")
    return output, problems


def netlist_lines(arguments, spef):
    lines = [f"read_liberty {tcl_word(liberty)}" for liberty in arguments.liberty]
    lines += [f"read_verilog {tcl_word(arguments.netlist)}", f"link_design {arguments.design}"]
    if spef:
        lines += [f"read_spef {tcl_word(spef)}", "report_parasitic_annotation"]
    return lines


def writer_slack(path, corner):
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == corner:
            return float(fields[2]), float(fields[4])
    return None


def compare_slack(label, output, slack_file, corner):
    expected = writer_slack(slack_file, corner) if slack_file else None
    if slack_file and expected is None:
        return [f"{label}: {slack_file} gives no slack at {corner}"]
    found = SLACK.search(output)
    if not found:
        return [f"{label}: the session reported no slack"]
    setup, hold = float(found.group(1)), float(found.group(2))
    print(f"handoff_sdc_check: {label}: slack at {corner} setup {setup:.4f} ns, hold {hold:.4f} ns; "
          f"the writing session read setup {expected[0]:.4f} ns, hold {expected[1]:.4f} ns")
    if abs(setup - expected[0]) > TOLERANCE_NS or abs(hold - expected[1]) > TOLERANCE_NS:
        return [f"{label}: slack differs from the writing session's by more than {TOLERANCE_NS} ns"]
    return []


def check_sdc(sdc, slack_file, arguments, work):
    label = sdc.name
    if missing_inputs([sdc]):
        return [f"{label}: missing or empty"]
    text = sdc.read_text()
    problems = [f"{label}: sources another file: {match.group(0).strip()}" for match in SOURCE.finditer(text)]
    spef = arguments.spef[0] if arguments.spef else None
    lines = netlist_lines(arguments, spef)
    lines += ["puts \"handoff_sdc_check: reading the SDC\"",
              f"if {{[catch {{read_sdc {tcl_word(sdc)}}} message]}} "
              "{ puts \"Error: [regsub {^Error: } $message {}]\"; exit 1 }",
              "foreach clock [all_clocks] { puts \"handoff_sdc_check: clock [get_name $clock] "
              "[format %.2f [get_property $clock period]] ns\" }"]
    if slack_file:
        lines += ["puts \"handoff_sdc_check: slack setup [format %.4f [sta::worst_slack -max]] "
                  "hold [format %.4f [sta::worst_slack -min]]\""]
    output, session_problems = run_session(f"read_{sdc.stem}", lines, work, arguments.timeout)
    problems += [f"{label}: {problem}" for problem in session_problems]

    commands = {}
    for match in COMMAND.finditer(text):
        commands[match.group(1)] = commands.get(match.group(1), 0) + 1
    clocks = re.findall(r"handoff_sdc_check: clock (\S+) (\S+) ns", output)
    clock_list = ", ".join(f"{name} {period} ns" for name, period in clocks) or "none"
    delays = commands.get("set_input_delay", 0) + commands.get("set_output_delay", 0)
    print(f"handoff_sdc_check: {label}: {sum(commands.values())} commands, {delays} port delays, "
          f"clocks {clock_list}, {len(problems)} warnings or errors")
    if not clocks and not problems:
        problems.append(f"{label}: no clock after reading")
    if slack_file and not problems:
        problems += compare_slack(label, output, slack_file, arguments.corner)
    return problems


def check_spef(spef, arguments, work):
    path = pathlib.Path(spef)
    _, problems = run_session(f"read_{path.stem}", netlist_lines(arguments, spef), work, arguments.timeout)
    print(f"handoff_sdc_check: {path.name}: read on the netlist, {len(problems)} warnings or errors")
    return [f"{path.name}: {problem}" for problem in problems]


def check_models(arguments, work):
    lines = [f"read_liberty {tcl_word(model)}" for model in arguments.models]
    _, problems = run_session("read_models", lines, work, arguments.timeout)
    print(f"handoff_sdc_check: {len(arguments.models)} timing models read, {len(problems)} warnings or errors")
    return [f"timing models: {problem}" for problem in problems]


def main():
    arguments = parse_arguments()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    sdcs = [pathlib.Path(path) for path in arguments.sdc]
    slack_files = arguments.slack
    if arguments.damage:
        sdcs = [damaged_copy(sdcs[0], arguments.damage, work)]
        slack_files = slack_files[:1]
    if slack_files and len(slack_files) != len(sdcs):
        sys.exit("handoff_sdc_check: give one --slack file for each --sdc")

    inputs = [arguments.netlist] + arguments.liberty + arguments.spef + slack_files + arguments.models
    problems = [f"{path}: missing or empty" for path in missing_inputs([pathlib.Path(path) for path in inputs])]
    if not problems:
        for index, sdc in enumerate(sdcs):
            problems += check_sdc(sdc, slack_files[index] if slack_files else None, arguments, work)
        if not arguments.damage:
            for spef in arguments.spef[1:]:
                problems += check_spef(spef, arguments, work)
            if arguments.models:
                problems += check_models(arguments, work)

    for problem in problems:
        print(f"handoff_sdc_check: {problem}")
    print(f"handoff_sdc_check: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
