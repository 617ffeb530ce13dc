#!/usr/bin/env python3
import concurrent.futures
import csv
import math
import os
import pathlib
import re
import sys

# the shared module is imported from the checkout, which keeps no bytecode
sys.dont_write_bytecode = True
from flat_timing import (COPIES, CORNERS, FINAL_VARIANT, HERE, PARTITION, PLATFORM, ROOT, THREADS, TOP, Failure, Report,
                         configuration, liberty, need, run, tcl_list, work_folder)

NETS = os.environ.get("SUPPLY_NETS", "VDD VSS").split()
LIMIT_PCT = 3.0
ACTIVITY = float(os.environ.get("ACTIVITY", "0.1"))


def supply_volts():
    lib = liberty("typical")[0]
    found = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", lib.read_text(errors="replace"))
    if not found:
        raise Failure(f"no nom_voltage in {lib}")
    return float(found[1])


def level_inputs(level):
    name = "TOP" if level == TOP else "PARTITION"
    results = ROOT / "build" / level / "results" / PLATFORM / level / FINAL_VARIANT[level]
    odb = need(os.environ.get(f"{name}_ODB", results / "6_final.odb"), f"{level} database")
    out = pathlib.Path(os.environ.get(f"{name}_SIGNOFF", ROOT / "build" / "signoff" / level))
    return odb, out


def read_table(path):
    with open(path) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    if not rows or rows[0][:1] != ["instance"] or len(rows) < 2:
        raise Failure(f"{path} is no power table")
    try:
        watts = {row[0]: float(row[-1]) for row in rows[1:]}
    except (ValueError, IndexError):
        raise Failure(f"a line of {path} cannot be read")
    if unknown := [name for name, value in watts.items() if not math.isfinite(value) and name not in COPIES]:
        raise Failure(f"{path} gives {unknown[0]} and {len(unknown) - 1} more no finite power")
    return watts


def write_table(path, watts):
    with open(path, "w") as stream:
        stream.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, value in watts.items():
            stream.write(f"{name}\t-\t0\t0\t0\t{value!r}\n")


def read_voltages(path):
    """{instance: [volts at each of its supply terminals]} from analyze_power_grid's voltage file."""
    found = {}
    with open(need(path, "voltage file")) as stream:
        for row in csv.DictReader(stream):
            try:
                found.setdefault(row["Instance"].replace("\\", ""), []).append(float(row["Voltage"]))
            except (KeyError, TypeError, ValueError):
                raise Failure(f"a line of {path} cannot be read")
    if not found:
        raise Failure(f"{path} holds no voltage")
    return found


def power_table(level, odb, out, work, sources):
    """The level's power per instance: the sign-off run's workload if it has one, else the default activity."""
    table = out / "power" / "instances.tsv"
    if table.is_file():
        sources[level] = f"the sign-off run's workload ({table})"
        return read_table(table)
    spef = out / "parasitics" / f"{CORNERS['typical']}.spef"
    if not spef.is_file():
        if os.environ.get("ESTIMATE_PARASITICS") != "1":
            raise Failure(f"{level} has neither the sign-off run's power ({table}) nor its parasitics ({spef})")
        spef = ""
    libs = liberty("typical")
    if level == TOP:
        macro = next((entry for entry in configuration(TOP).get("macro", []) if entry["name"] == PARTITION), {})
        default = ROOT / macro.get("lib", {}).get("typical", f"build/{PARTITION}/missing.lib")
        libs.append(need(os.environ.get("PARTITION_LIB", default), f"{PARTITION} Liberty"))
    mode = configuration(level)["mode"][0]
    table = work / f"{level}_power.tsv"
    script = work / f"{level}_power.tcl"
    script.write_text("\n".join([
        "set ir(task) power",
        f"set ir(libs) [list {tcl_list(libs)}]",
        f"set ir(odb) {{{odb}}}",
        f"set ir(spef) {{{spef}}}",
        f"set ir(rc) {{{os.environ.get('FLOW_HOME')}/platforms/{PLATFORM}/setRC.tcl}}",
        f"set ir(root) {{{ROOT}}}",
        f"set ir(mode) {mode['name']}",
        f"set ir(corner) {CORNERS['typical']}",
        f"set ir(sdc) [list {tcl_list(need(ROOT / sdc, 'constraints') for sdc in mode['sdc'])}]",
        f"set ir(activity) {ACTIVITY}",
        "set ir(clock) mc_fast",
        f"set ir(table) {{{table}}}",
        f"source {{{HERE / 'ir_drop.tcl'}}}", ""]))
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"{level}_power.log")
    sources[level] = (f"default activity, {ACTIVITY} toggles in each mc_fast period on every input, propagated "
                      f"through the logic, clocks at their rate, mode {mode['name']}, {CORNERS['typical']}"
                      + (", parasitics estimated at placement" if not spef else ""))
    return read_table(table)


def grid(level, odb, net, table, volts, work):
    stem = f"{level}_{net}"
    script = work / f"{stem}.tcl"
    script.write_text("\n".join([
        "set ir(task) ir",
        f"set ir(odb) {{{odb}}}",
        f"set ir(net) {net}",
        f"set ir(volts) {volts}",
        f"set ir(table) {{{table}}}",
        f"set ir(voltages) {{{work / (stem + '.voltage.csv')}}}",
        f"source {{{HERE / 'ir_drop.tcl'}}}", ""]))
    text = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"{stem}.log")
    if re.search(r"PSM-007[123]\]", text):
        raise Failure(f"{level} {net}: the solver found no node under the supply pins ({work / stem}.log)")
    return work / f"{stem}.voltage.csv"


def main():
    report = Report("ir_drop")
    misses = []
    try:
        work = work_folder("ir_drop")
        volts = supply_volts()
        shares = {level: configuration(level).get("limits", {}).get("ir_drop_pct") for level in (PARTITION, TOP)}
        if None in shares.values():
            raise Failure("a level's configuration gives no ir_drop_pct")
        inputs = {level: level_inputs(level) for level in (PARTITION, TOP)}
        files = {(level, net): out / "ir" / f"{net}.voltage.csv" for level, (_, out) in inputs.items() for net in NETS}
        sources = {}
        tables = {}
        if all(path.is_file() for path in files.values()):
            method = "the sign-off runs' own voltage files, at the power of their workload"
            for level, (_, out) in inputs.items():
                table = out / "power" / "instances.tsv"
                tables[level] = read_table(table) if table.is_file() else None
        else:
            method = "own analysis with analyze_power_grid, each level fed over its own supply pins"
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, THREADS)) as pool:
                made = {level: pool.submit(power_table, level, odb, out, work, sources)
                        for level, (odb, out) in inputs.items()}
                tables = {level: future.result() for level, future in made.items()}

            # each partition copy draws the partition's own total at the top
            partition_watts = sum(tables[PARTITION].values())
            missing = [copy for copy in COPIES if copy not in tables[TOP]]
            if missing:
                raise Failure(f"the top's power table has no {', '.join(missing)}")
            for copy in COPIES:
                own = tables[TOP][copy]
                tables[TOP][copy] = partition_watts + (own if math.isfinite(own) else 0.0)
            write_table(work / f"{PARTITION}_ir.tsv", tables[PARTITION])
            write_table(work / f"{TOP}_ir.tsv", tables[TOP])

            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, THREADS)) as pool:
                made = {(level, net): pool.submit(grid, level, inputs[level][0], net, work / f"{level}_ir.tsv", volts, work)
                        for level in (PARTITION, TOP) for net in NETS}
                files = {key: future.result() for key, future in made.items()}

        report.add(f"static IR drop of {TOP} with its {PARTITION} copies, against {LIMIT_PCT}% of {volts} V per rail "
                   f"({shares[PARTITION]}% inside the partition, {shares[TOP]}% at the top)")
        report.add(f"method: {method}")
        for level in (PARTITION, TOP):
            report.add(f"{level} database {inputs[level][0]}")
            if level in sources:
                report.add(f"{level} power: {sources[level]}")
            if tables.get(level):
                report.add(f"{level} power total {1e3 * sum(tables[level].values()):.1f} mW"
                           + (", the copies included" if level == TOP and method.startswith("own") else ""))
        report.add("the combined drop adds the partition's worst drop to the top's drop at that copy's supply pins; "
                   "the top's own cells count with the top's drop alone")
        report.add()

        rows = []
        for net in NETS:
            drops = {}
            for level in (PARTITION, TOP):
                voltages = read_voltages(files[(level, net)])
                # a ground rail sits near 0 V, a power rail near the supply
                every = sorted(value for values in voltages.values() for value in values)
                reference = volts if every[len(every) // 2] > volts / 2 else 0.0
                loads = tables.get(level)
                drops[level] = {name: max(abs(value - reference) for value in values) for name, values in voltages.items()
                                if not loads or loads.get(name, 0) > 0 or name in COPIES}
                if not drops[level]:
                    raise Failure(f"{level} {net}: no loaded instance in {files[(level, net)]}")
            inside_name = max(drops[PARTITION], key=drops[PARTITION].get)
            inside = drops[PARTITION][inside_name]
            top_name = max(drops[TOP], key=drops[TOP].get)
            if missing := [copy for copy in COPIES if copy not in drops[TOP]]:
                raise Failure(f"{TOP} {net}: no voltage at {', '.join(missing)}")
            cells = {name: value for name, value in drops[TOP].items() if name not in COPIES}
            cell_name = max(cells, key=cells.get)
            percent = lambda value: 100 * value / volts
            report.add(f"{net}: inside the partition worst {1e3 * inside:.2f} mV ({percent(inside):.3f}%) at {inside_name}; "
                       f"top worst {1e3 * drops[TOP][top_name]:.2f} mV ({percent(drops[TOP][top_name]):.3f}%) at {top_name}")

            # the top's own cells see the top's drop alone
            rows.append([net, "top cells", f"{1e3 * cells[cell_name]:.2f}", f"{percent(cells[cell_name]):.3f}", "-", "-",
                         f"{1e3 * cells[cell_name]:.2f}", f"{percent(cells[cell_name]):.3f}",
                         "over" if percent(cells[cell_name]) > LIMIT_PCT else "within"])
            if percent(cells[cell_name]) > LIMIT_PCT:
                misses.append(f"{net} at {cell_name} {percent(cells[cell_name]):.3f}% over {LIMIT_PCT}%")
            for copy in COPIES:
                outside = drops[TOP][copy]
                total = outside + inside
                rows.append([net, copy, f"{1e3 * outside:.2f}", f"{percent(outside):.3f}", f"{1e3 * inside:.2f}",
                             f"{percent(inside):.3f}", f"{1e3 * total:.2f}", f"{percent(total):.3f}",
                             "over" if percent(total) > LIMIT_PCT else "within"])
                if percent(total) > LIMIT_PCT:
                    misses.append(f"{net} at {copy} {percent(total):.3f}% over {LIMIT_PCT}%")
            for level in (PARTITION, TOP):
                worst = inside if level == PARTITION else drops[TOP][top_name]
                if percent(worst) > shares[level]:
                    report.add(f"  note: {level}'s own {percent(worst):.3f}% is over its {shares[level]}% share")
        report.add()
        report.table(["rail", "where", "top_mV", "top_%", "partition_mV", "partition_%", "combined_mV", "combined_%",
                      f"against_{LIMIT_PCT}%"], rows)
        report.add(f"work files in {work}")
    except (Failure, OSError) as error:
        misses.append(str(error))
    except Exception as error:
        misses.append(f"the script stopped ({type(error).__name__}: {error})")
    return report.finish(misses)


if __name__ == "__main__":
    sys.exit(main())
