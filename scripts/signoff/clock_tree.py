#!/usr/bin/env python3
import os
import re
import statistics
import sys
import time

# the shared module is imported from the checkout, which keeps no bytecode
sys.dont_write_bytecode = True
from flat_timing import (CORNERS, COPIES, HERE, PARTITION, TOP, Failure, Report, each, level_views, modes, run, session,
                         work_folder)

MUX_OUTPUT = os.environ.get("MUX_OUTPUT", "u_clock_switch/u_output/X")
INSERTION_NS, INSERTION_TOLERANCE_NS = 5.1, 0.1
WINDOW_NS = 0.8
COPY_SKEW_NS = 0.2
COPY = re.compile(r"^(u_(?:copy|dfi)_)([abc])/")


def clock_slew_limit(files):
    """The least set_max_transition -clock_path value in the constraints, or None."""
    limits = []
    for path in files:
        text = open(path).read().replace("\\\n", " ")
        for line in re.findall(r"^\s*set_max_transition\b.*$", text, re.M):
            if "-clock_path" in line.split():
                values = [token for token in line.split()[1:] if re.fullmatch(r"[\d.]+(?:e-?\d+)?", token)]
                if not values:
                    raise Failure(f"cannot read the limit in {path}: {line.strip()}")
                limits.append(float(values[0]))
    return min(limits) if limits else None


def judge(mode, role, text, seconds, limit, report, misses):
    place = f"{mode}/{CORNERS[role]}"
    report.add(f"{place}: session {seconds:.0f} s")
    if unmatched := re.findall(r"^Warning.* not found.*$", text, re.M):
        misses.append(f"{place} {len(unmatched)} names in the netlists, parasitics or constraints not found")
        report.add(f"  {unmatched[0]}")
    if mode in ("fast", "slow"):
        root = re.search(r"^CLOCK root (\S+) (\S+)$", text, re.M)
        sinks = re.findall(r"^SINK (\S+) (\S+) (\S+)$", text, re.M)
        if not root or not sinks:
            raise Failure(f"{place}: no arrival at {MUX_OUTPUT} or no clock pin found behind it")
        unclocked = [name for name, _, latency in sinks if latency == "none"]
        if unclocked:
            misses.append(f"{place} {len(unclocked)} clock pins without an arrival (first {unclocked[0]})")
        latency = {name: float(value) for name, _, value in sinks if value != "none"}
        if not latency:
            raise Failure(f"{place}: no clock pin behind {MUX_OUTPUT} has an arrival of {mode}'s clock")
        cells = {name: cell for name, cell, _ in sinks}
        groups = {"top registers": [], "partition registers": [], "SRAM clock pins": []}
        for name, value in latency.items():
            if cells[name].startswith("RM_IHPSG13_"):
                groups["SRAM clock pins"].append(value)
            elif name.split("/")[0] in COPIES:
                groups["partition registers"].append(value)
            else:
                groups["top registers"].append(value)
        everything = list(latency.values())
        mean, low, high = statistics.fmean(everything), min(everything), max(everything)
        report.add(f"  root {root[1]} at {float(root[2]):.3f} ns from the clock port, {len(everything)} clock pins")
        rows = [[group, len(values), f"{statistics.fmean(values):.3f}", f"{min(values):.3f}", f"{max(values):.3f}"]
                for group, values in groups.items() if values]
        rows.append(["all", len(everything), f"{mean:.3f}", f"{low:.3f}", f"{high:.3f}"])
        report.table(["  pins", "count", "mean_ns", "min_ns", "max_ns"], [["  " + row[0], *row[1:]] for row in rows])
        earliest, latest = min(latency, key=latency.get), max(latency, key=latency.get)
        report.add(f"  earliest {earliest} {latency[earliest]:.3f} ns, latest {latest} {latency[latest]:.3f} ns")

        copies = {}
        for name, value in latency.items():
            level, _, inside = name.partition("/")
            if level in COPIES and (match := COPY.match(inside)):
                copies.setdefault((level, COPY.sub(r"\1*/", inside)), {})[match[2]] = (value, name)
        complete = {key: found for key, found in copies.items() if len(found) == 3}
        if not complete:
            raise Failure(f"{place}: no register found in all three copies of a partition")
        spread = {key: max(value for value, _ in found.values()) - min(value for value, _ in found.values())
                  for key, found in complete.items()}
        worst = max(spread, key=spread.get)
        report.add(f"  copies: {len(complete)} registers in three copies ({len(copies) - len(complete)} not), "
                   f"widest spread {spread[worst]:.3f} ns at {worst[0]}/{worst[1]}")

        if role == "slow" and abs(mean - INSERTION_NS) > INSERTION_TOLERANCE_NS:
            misses.append(f"{place} mean insertion {mean:.3f} ns against {INSERTION_NS} +-{INSERTION_TOLERANCE_NS}")
        if high - low > WINDOW_NS:
            misses.append(f"{place} window {high - low:.3f} ns over {WINDOW_NS}")
        if spread[worst] > COPY_SKEW_NS:
            misses.append(f"{place} copies {spread[worst]:.3f} ns apart over {COPY_SKEW_NS} at {worst[0]}/{worst[1]}")

    if limit is not None:
        slews = {name: float(value) for name, value in re.findall(r"^SLEW (\S+) (\S+)$", text, re.M)}
        if not slews:
            raise Failure(f"{place}: no clock-tree slew was read")
        over = {name: value for name, value in slews.items() if value > limit}
        worst = max(slews, key=slews.get)
        report.add(f"  clock-tree slew: {len(slews)} pins, worst {slews[worst]:.3f} ns at {worst}, {len(over)} over {limit} ns")
        if over:
            misses.append(f"{place} {len(over)} clock-tree pins over the {limit} ns slew limit (worst {slews[worst]:.3f} ns)")
    report.add()


def main():
    report = Report("clock_tree")
    misses = []
    try:
        work = work_folder("clock_tree")
        roles = ["slow", "fast"]
        views = (level_views(TOP, roles, work), level_views(PARTITION, roles, work))
        extra = os.environ.get("EXTRA_SDC", "").split()
        sdc_files = {path for level in (TOP, PARTITION) for files in modes(level).values() for path in files}
        limit = clock_slew_limit(sorted(sdc_files) + extra)
        report.add(f"controller clock of {TOP} from {MUX_OUTPUT} to every register, latch and SRAM clock pin of "
                   f"both levels, the {PARTITION} netlist linked at {', '.join(COPIES)}")
        report.add(f"parasitics: {TOP} {views[0][2]}; {PARTITION} {views[1][2]}")
        report.add(f"targets: mean {INSERTION_NS} ns within {INSERTION_TOLERANCE_NS} ns at the slow corner; window "
                   f"{WINDOW_NS} ns and {COPY_SKEW_NS} ns among a register's copies at every corner")
        report.add("latency is the mean of early and late arrival, as for the port budgets")
        report.add("clock-path slew limit: " + (f"{limit} ns, read at every clock-tree pin" if limit is not None
                                                else "none set in the constraints, so slew is not read"))
        report.add()

        jobs = [(mode, role) for mode in ("fast", "slow") for role in roles]
        if limit is not None:
            jobs += [("shift", role) for role in roles]
        if os.environ.get("JOBS"):
            jobs = [tuple(job.split(":")) for job in os.environ["JOBS"].split()]

        def one(job):
            mode, role = job
            tag = f"{mode}_{role}"
            after = [f"set flat(mux_output) {{{MUX_OUTPUT}}}"]
            if limit is not None:
                after.append(f"set flat(clock_slew_limit) {limit}")
            after.append(f"source {{{HERE / 'clock_tree.tcl'}}}")
            script = session(work, tag, mode, role, views, extra, after)
            started = time.time()
            try:
                text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], work / f"{tag}.log")
            except Failure as error:
                return job, error, time.time() - started
            return job, text, time.time() - started

        for (mode, role), text, seconds in each(one, jobs):
            try:
                if isinstance(text, Failure):
                    raise text
                judge(mode, role, text, seconds, limit, report, misses)
            except Failure as error:
                report.add(f"{mode}/{CORNERS[role]}: {error}")
                report.add()
                misses.append(f"{mode}/{CORNERS[role]} did not run")
        report.add(f"sessions and logs in {work}")
    except (Failure, OSError) as error:
        misses.append(str(error))
    except Exception as error:
        misses.append(f"the script stopped ({type(error).__name__}: {error})")
    return report.finish(misses)


if __name__ == "__main__":
    sys.exit(main())
