import argparse
import json
import os
import re
import sys

LOADS = ("workload", "quarter", "idle")
LOAD_NAMES = {"workload": "full load", "quarter": "quarter load", "idle": "idle"}
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")


class PowerError(Exception):
    pass


def figures_of(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FIGURE.match(line.strip())
            if match:
                figures[match.group(1)] = match.group(2)
    return figures


def read_lines(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


# WINDOWS
def period(design):
    with open(design) as handle:
        return float(json.load(handle)["clocks"][0]["period_ns"])


# The window of each load, from the RTL run: the decode of the first codeword of the workload, from the moment the
# second codeword's header is taken to the first decoded status word, and the windows that the quarter and idle runs
# print themselves.
def window(load, log, period_ns):
    lines = read_lines(log)
    if "BENCH PASS" not in lines:
        raise PowerError(f"the RTL run of {load} did not pass, see {log}")
    figures = figures_of(log)
    if load == "workload":
        header = None
        for line in lines:
            match = re.match(r"last codeword header taken at cycle (\d+), first decoded status at cycle (\d+)", line)
            if match:
                header = int(match.group(1))
        if header is None or "steady_start_ns" not in figures:
            raise PowerError(f"{log} gives no header cycle or steady_start_ns")
        start = header * period_ns
        end = float(figures["steady_start_ns"])
        # The run stops two cycles after the first decoded status word, so that the testbench has compared it.
        return {"start_ns": start, "end_ns": end, "stop_ns": end + 2 * period_ns, "decoded_ns": end}
    names = {"quarter": ("quarter_start_ns", "quarter_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}[load]
    if any(name not in figures for name in names):
        raise PowerError(f"{log} does not print {' and '.join(names)}")
    return {"start_ns": float(figures[names[0]]), "end_ns": float(figures[names[1]]), "figures": figures}


# The netlist run must keep the RTL's cycle timing, or the window would sit elsewhere in the run.
def check_netlist_run(load, log, window_file):
    with open(window_file) as handle:
        expected = json.load(handle)
    lines = read_lines(log)
    if any(line.startswith("BENCH FAIL") for line in lines):
        raise PowerError(f"the netlist run of {load} failed, see {log}")
    if load == "workload":
        decoded = [line.split()[-1] for line in lines if line.startswith("POWER first decoded status")]
        ended = [line for line in lines if line.startswith("POWER window end")]
        if not ended:
            raise PowerError(f"the netlist run of {load} ended before its window, see {log}")
        if not decoded or abs(float(decoded[0]) - expected["decoded_ns"]) > 0.01:
            raise PowerError(f"the netlist run of {load} decoded its first codeword at "
                             f"{decoded[0] if decoded else 'no time'} ns, the RTL at {expected['decoded_ns']:.1f} ns")
        return
    if "BENCH PASS" not in lines:
        raise PowerError(f"the netlist run of {load} did not pass, see {log}")
    figures = figures_of(log)
    for name, value in expected["figures"].items():
        if figures.get(name) != value:
            raise PowerError(f"the netlist run of {load} gives {name} {figures.get(name)}, the RTL {value}")


# SUMMARY
def read_json(path):
    if not os.path.isfile(path):
        raise PowerError(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def read_results(path):
    results = {}
    for line in read_lines(path):
        fields = line.split("\t")
        results[fields[0]] = fields[1:]
    return results


def plain(name):
    return name.replace("\\", "")


def load_power(directory, load, minimum_pct):
    folder = os.path.join(directory, load)
    with open(os.path.join(folder, "window.json")) as handle:
        window_range = json.load(handle)
    results = read_results(os.path.join(folder, "results.tsv"))
    for key in ("boxes", "unannotated_drivers", "annotated", "unannotated", "srams", "decoders", "duration_ps"):
        if key not in results:
            raise PowerError(f"{folder}/results.tsv has no {key} line")
    if int(results["boxes"][0]) > 0:
        raise PowerError(f"{load}: {results['boxes'][0]} logic cells have no Liberty view, see {folder}/session.log")
    if int(results["unannotated_drivers"][1]) > 0:
        raise PowerError(f"{load}: {results['unannotated_drivers'][1]} loaded nets have no parasitics, "
                         f"see {folder}/session.log")
    annotated = int(results["annotated"][0])
    unannotated = int(results["unannotated"][0])
    coverage = 100.0 * annotated / max(annotated + unannotated, 1)
    if coverage < minimum_pct:
        raise PowerError(f"{load}: activity on {coverage:.1f}% of {annotated + unannotated} pins, "
                         f"at least {minimum_pct:g}% is needed")

    # The activity must span the window, and no more than 1% beyond it.
    duration = int(results["duration_ps"][0]) / 1000.0
    length = window_range["end_ns"] - window_range["start_ns"]
    if duration < length - 1.0 or duration > 1.01 * length + 2.0:
        raise PowerError(f"{load}: the activity spans {duration:.1f} ns, the window {length:.1f} ns")

    groups = read_json(os.path.join(folder, "groups.json"))
    srams = read_json(os.path.join(folder, "srams.json"))
    total = float(groups["Total"]["total"])
    macro_group = float(groups["Macro"]["total"])
    sram = sum(float(entry["total"]) for entry in srams)
    if len(srams) != int(results["srams"][0]):
        raise PowerError(f"{load}: {len(srams)} SRAM powers for {results['srams'][0]} SRAMs")
    # The row decoders are linked as netlists, so the macro group must hold the SRAMs and nothing else.
    if abs(macro_group - sram) > 1e-3 * max(macro_group, 1e-9) + 1e-9:
        raise PowerError(f"{load}: the macro group draws {macro_group:.3e} W, the SRAMs {sram:.3e} W")
    if float(groups["Pad"]["total"]) != 0.0:
        raise PowerError(f"{load}: the design has pad power")
    return {"total": total, "sram": sram, "cells": total - sram, "coverage": coverage, "pins": annotated + unannotated,
            "start_ns": window_range["start_ns"], "end_ns": window_range["start_ns"] + duration,
            "decoders": int(results["decoders"][0])}


def write_instances(directory):
    entries = read_json(os.path.join(directory, "workload", "instances.json"))
    path = os.path.join(directory, "full_instances.tsv")
    names = set()
    with open(path + ".new", "w") as handle:
        handle.write("instance\tpower_w\n")
        for entry in entries:
            name = plain(entry["name"])
            if name in names:
                raise PowerError(f"instance {name} is listed twice")
            names.add(name)
            handle.write(f"{name}\t{float(entry['total']):.6e}\n")
    os.replace(path + ".new", path)
    return path, len(names)


def summary(arguments):
    powers = {load: load_power(arguments.dir, load, arguments.min_annotated_pct) for load in LOADS}
    for load, power in powers.items():
        if power["decoders"] != arguments.row_decoders:
            raise PowerError(f"{load}: {power['decoders']} row decoders linked, {arguments.row_decoders} expected")
    full = powers["workload"]["cells"]
    if full <= 0.0:
        raise PowerError("the full-load standard-cell power is not positive")
    instances_path, instance_count = write_instances(arguments.dir)

    rows = ["load\tstart_ns\tend_ns\ttotal_mw\tcells_mw\tsram_mw\tcells_pct_of_full\tannotated_pct"]
    for load in LOADS:
        power = powers[load]
        share = 100.0 * power["cells"] / full
        rows.append(f"{load}\t{power['start_ns']:.1f}\t{power['end_ns']:.1f}\t{1e3 * power['total']:.3f}\t"
                    f"{1e3 * power['cells']:.3f}\t{1e3 * power['sram']:.3f}\t{share:.2f}\t{power['coverage']:.2f}")
        print(f"power: {LOAD_NAMES[load]} ({load} run, {power['start_ns']:.1f} to {power['end_ns']:.1f} ns): "
              f"total {1e3 * power['total']:.2f} mW, standard cells {1e3 * power['cells']:.2f} mW, "
              f"SRAMs {1e3 * power['sram']:.2f} mW (estimate), activity on {power['coverage']:.1f}% "
              f"of {power['pins']} pins")
    with open(os.path.join(arguments.dir, "summary.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"power: {instance_count} instances of the full-load run in {instances_path}")

    idle = 100.0 * powers["idle"]["cells"] / full
    quarter = 100.0 * powers["quarter"]["cells"] / full
    verdict = "PASS" if idle <= arguments.idle_limit_pct and quarter <= arguments.quarter_limit_pct else "FAIL"
    print(f"power {verdict}: standard cells at idle {idle:.1f}% and at quarter load {quarter:.1f}% of full load "
          f"({1e3 * full:.2f} mW), limits {arguments.idle_limit_pct:g}% and {arguments.quarter_limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_of = commands.add_parser("window")
    window_of.add_argument("--design", required=True)
    window_of.add_argument("--load", choices=LOADS, required=True)
    window_of.add_argument("--log", required=True)
    window_of.add_argument("--out", required=True)
    netlist_run = commands.add_parser("netlist-run")
    netlist_run.add_argument("--load", choices=LOADS, required=True)
    netlist_run.add_argument("--log", required=True)
    netlist_run.add_argument("--window", required=True)
    summary_of = commands.add_parser("summary")
    summary_of.add_argument("--dir", required=True)
    summary_of.add_argument("--idle-limit-pct", type=float, required=True)
    summary_of.add_argument("--quarter-limit-pct", type=float, required=True)
    summary_of.add_argument("--min-annotated-pct", type=float, required=True)
    summary_of.add_argument("--row-decoders", type=int, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "window":
            result = window(arguments.load, arguments.log, period(arguments.design))
            with open(arguments.out, "w") as handle:
                json.dump(result, handle)
            arguments_out = f"{round(result['start_ns'] * 1000)}"
            if "stop_ns" in result:
                arguments_out += f" +power_stop_ns={result['stop_ns']:.3f}"
            print(arguments_out)
        elif arguments.command == "netlist-run":
            check_netlist_run(arguments.load, arguments.log, arguments.window)
        else:
            return summary(arguments)
    except (PowerError, OSError, ValueError, KeyError) as error:
        print(f"power FAIL: cannot run: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
