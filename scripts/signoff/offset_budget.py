#!/usr/bin/env python3
import fnmatch
import os
import pathlib
import re
import statistics
import sys

# the shared module is imported from the checkout, which keeps no bytecode
sys.dont_write_bytecode = True
from flat_timing import (CORNERS, HERE, ROOT, SDC_ROOT, TOP, Failure, Report, configuration, each, liberty, modes, need,
                         run, slash_divider, tcl_list, work_folder)

# A port that meets only registers listed under [[timing.offset]] and counts its budget from one of them is judged
# here, since the sign-off command's sdc check restates every budget against the mean arrival of the whole clock.
# Its window is restated against the mean arrival at the port's own registers and held to the specification's
# budget.
MODES = ("fast", "slow")


def port_limits(conf, port, mode, way, period):
    """[min, max] in ns from the first [[timing.port]] entry that names the port and gives the way's budget."""
    for entry in conf.get("timing", {}).get("port", []):
        names = entry.get("name", ["*"])
        names = [names] if isinstance(names, str) else names
        named = any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", port), name)
                    for name in names)
        if not named or not any(fnmatch.fnmatchcase(mode, one) for one in entry.get("modes", ["*"])):
            continue
        if f"{way}_ns" in entry:
            return entry[f"{way}_ns"]
        if f"{way}_pct" in entry:
            return [period * share / 100 for share in entry[f"{way}_pct"]]
    return None


def delays(written):
    """{port: [(clock, reference pin or None, side, value)]} and {clock: period} from the constraints as written."""
    text = need(written, "written constraints").read_text().replace("\\\n", " ")
    periods = {name: float(period) for name, period in re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M)}
    found = {}
    for way, line in re.findall(r"^set_(input|output)_delay (.*)$", text, re.M):
        value = float(line.split()[0])
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        reference = re.search(r"-reference_pin \[get_pins \{(\S+)\}\]", line)
        side = "min" if " -min" in line else "max" if " -max" in line else "both"
        for port in re.findall(r"\[get_ports \{([^}]+)\}\]\s*$", line):
            for name in port.split():
                found.setdefault(name, []).append((way, clock[1] if clock else None, reference[1] if reference else None,
                                                    side, value))
    return found, periods


def main():
    report = Report("offset_budget")
    misses = []
    try:
        work = work_folder("offset_budget")
        conf = configuration(TOP)
        offsets = [name for entry in conf.get("timing", {}).get("offset", []) for name in entry.get("name", [])]
        if not offsets:
            raise Failure("no [[timing.offset]] registers in the configuration")
        out = pathlib.Path(os.environ.get("TOP_SIGNOFF", ROOT / "build" / "signoff" / TOP))
        netlist = need(out / "layout" / "final.v", f"{TOP} netlist")
        partition = {role: need(ROOT / path, f"{name} Liberty") for macro in conf.get("macro", []) if macro.get("lib")
                     for name in [macro["name"]] for role, path in macro["lib"].items() if role in ("slow", "fast")}
        top_modes = modes(TOP)
        report.add(f"port budgets of {TOP} against the mean arrival at [[timing.offset]] registers ({', '.join(offsets)})")
        report.add(f"netlist and parasitics of the sign-off run in {out}")
        report.add()

        def one(job):
            mode, role = job
            tag = f"{mode}_{role}"
            spef = slash_divider(need(out / "parasitics" / f"{CORNERS[role]}.spef", f"{TOP} parasitics"), work)
            script = work / f"{tag}.tcl"
            script.write_text("\n".join([
                f"set budget(libs) [list {tcl_list(liberty(role) + [partition[role]])}]",
                f"set budget(netlist) {{{netlist}}}",
                f"set budget(spef) {{{spef}}}",
                f"set budget(sdc) [list {tcl_list(top_modes[mode])}]",
                f"set budget(root) {{{SDC_ROOT}}}",
                f"set budget(mode) {mode}",
                f"set budget(corner) {CORNERS[role]}",
                f"set budget(role) {role}",
                f"set budget(written) {{{work / (tag + '.sdc')}}}",
                f"source {{{HERE / 'offset_budget.tcl'}}}", ""]))
            text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], work / f"{tag}.log")
            return job, text, work / f"{tag}.sdc"

        rows = []
        for (mode, role), text, written in each(one, [(mode, role) for mode in MODES for role in ("slow", "fast")]):
            place = f"{mode}/{CORNERS[role]}"
            arrivals = {}
            for pin, clock, time in re.findall(r"^BUDGET_ARRIVAL (\S+) (\S+) (\S+)$", text, re.M):
                arrivals.setdefault(clock, {})[pin] = float(time)
            if not arrivals:
                raise Failure(f"{place}: no register clock pin has an arrival")
            given, periods = delays(written)
            judged = 0
            for port, way, registers in re.findall(r"^BUDGET_PORT (\S+) (input|output) ?(.*)$", text, re.M):
                registers = registers.split()
                if not registers or not all(any(fnmatch.fnmatchcase(pin.rpartition("/")[0], name) for name in offsets)
                                            for pin in registers):
                    continue
                entries = [entry for entry in given.get(port, []) if entry[0] == way]
                if not entries:
                    misses.append(f"{place} {port} has no set_{way}_delay")
                    continue
                # a budget counted from elsewhere, such as the mean arrival, is the sign-off command's to judge
                if not all(reference and any(fnmatch.fnmatchcase(reference.rpartition("/")[0], name) for name in offsets)
                           for _, _, reference, _, _ in entries):
                    continue
                windows = {"min": [], "max": []}
                for _, clock, reference, side, value in entries:
                    own = [arrivals.get(clock, {}).get(pin) for pin in registers]
                    if None in own or (reference and reference not in arrivals.get(clock, {})):
                        misses.append(f"{place} {port}: {clock} reaches neither its registers nor its reference pin")
                        break
                    outside = arrivals[clock][reference] if reference else 0.0
                    inside = statistics.mean(own)
                    restated = value + (outside - inside) * (1 if way == "input" else -1)
                    for one in (("min", "max") if side == "both" else (side,)):
                        windows[one].append((restated, clock))
                else:
                    if not windows["min"] or not windows["max"]:
                        misses.append(f"{place} {port}: set_{way}_delay lacks -min or -max")
                        continue
                    low, high = max(windows["min"])[0], min(windows["max"])[0]
                    clock = windows["max"][0][1]
                    wanted = port_limits(conf, port, mode, way, periods.get(clock, 0))
                    judged += 1
                    verdict = "pass"
                    if wanted is None:
                        verdict = "no limit"
                        misses.append(f"{place} {port}: no [[timing.port]] gives its {way} budget")
                    elif low > wanted[0] or high < wanted[1]:
                        verdict = "fail"
                        misses.append(f"{place} {port} [{low:.3f}, {high:.3f}] ns against its registers "
                                      f"(min at most {wanted[0]:g}, max at least {wanted[1]:.4g})")
                    rows.append([mode, CORNERS[role], port, way, clock, len(registers), f"{low:.3f}", f"{high:.3f}",
                                 "-" if wanted is None else f"[{wanted[0]:g}, {wanted[1]:.4g}]", verdict])
            if not judged:
                report.add(f"{place}: no port meets [[timing.offset]] registers alone")
        report.table(["mode", "corner", "port", "way", "clock", "registers", "min_ns", "max_ns", "limit_ns", "verdict"],
                     rows)
        report.add(f"windows in ns from the mean arrival at the port's registers; sessions and logs in {work}")
    except (Failure, OSError) as error:
        misses.append(str(error))
    except Exception as error:
        misses.append(f"the script stopped ({type(error).__name__}: {error})")
    return report.finish(misses)


if __name__ == "__main__":
    sys.exit(main())
