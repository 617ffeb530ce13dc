#!/usr/bin/env python3
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
PLATFORM = "ihp-sg13g2"
TOP = "bafoussam_sched"
PARTITION = "sched_channel"
# each level's final database is its eco
FINAL_VARIANT = {TOP: "eco", PARTITION: "eco"}
COPIES = [f"u_channel{index}" for index in range(4)]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C", "typical": "typ_1p20V_25C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C", "typical": "typ_1p20V_25C"}
SDC_ROOT = pathlib.Path(os.environ.get("SDC_ROOT", ROOT))
THREADS = int(os.environ.get("THREADS", "2"))
TIMEOUT = int(os.environ.get("SESSION_TIMEOUT", "3600"))


class Failure(Exception):
    pass


class Report:
    def __init__(self, key):
        self.key = key
        self.path = pathlib.Path(os.environ.get("REPORT", ROOT / "build" / "signoff_scripts" / f"{key}.rpt"))
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.lines = []
        self.started = time.time()

    def add(self, line=""):
        self.lines.append(line)
        try:
            print(line, flush=True)
        except OSError:
            pass

    def table(self, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        for row in [header, *rows]:
            self.add("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def finish(self, misses):
        self.add(f"run time {time.time() - self.started:.0f} s")
        self.add(f"{self.key}: PASS" if not misses else f"{self.key}: FAIL {'; '.join(misses)}")
        self.path.write_text("\n".join(self.lines) + "\n")
        return 0 if not misses else 1


def work_folder(key):
    folder = pathlib.Path(os.environ.get("WORK", ROOT / "build" / "signoff_scripts" / key))
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def need(path, what):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{what} missing ({path})")
    return path


def run(command, log, cwd=None, timeout=TIMEOUT):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise Failure(f"{pathlib.Path(command[0]).name} timed out after {timeout} s ({log})")
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode != 0 or re.search(r"^Error|Signal \d+ received", text, re.M):
        error = re.search(r"^(?:Error: \S+ \d+ )?(.*(?:Error|Signal \d+).*)$", text, re.M)
        raise Failure(f"{pathlib.Path(command[0]).name} stopped with status {result.returncode} ({log})"
                      + (f": {error[1].strip()}" if error else ""))
    return text


def each(function, jobs):
    """Run the jobs THREADS at a time; the results come back in order."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, THREADS)) as pool:
        futures = [pool.submit(function, job) for job in jobs]
        try:
            return [future.result() for future in futures]
        except BaseException:
            for future in futures:
                future.cancel()
            raise


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def configuration(level):
    """The level's sign-off configuration with its included files; lists add up, as in the sign-off command."""
    merged = {}
    queue = [f"signoff/{level}.toml"]
    while queue:
        part = tomllib.loads(need(ROOT / queue.pop(0), f"{level} configuration").read_text())
        included = part.pop("include", [])
        queue += [included] if isinstance(included, str) else included
        for key, value in part.items():
            if isinstance(value, list):
                merged[key] = merged.get(key, []) + value
            elif isinstance(value, dict):
                merged[key] = {**merged.get(key, {}), **value}
            else:
                merged[key] = value
    return merged


def modes(level):
    return {mode["name"]: [need(SDC_ROOT / sdc, f"{level} constraints") for sdc in mode["sdc"]]
            for mode in configuration(level).get("mode", [])}


def liberty(role):
    """Cells and the SRAMs of both levels at one corner; the partition is linked from its netlist."""
    cells = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / PLATFORM / "lib"
    srams = pathlib.Path(os.environ.get("PDK_ROOT", "/nonexistent")) / PLATFORM / "libs.ref" / "sg13g2_sram" / "lib"
    files = [need(cells / f"sg13g2_stdcell_{CORNERS[role]}.lib", "cell Liberty")]
    names = {macro["name"] for level in (TOP, PARTITION) for macro in configuration(level).get("macro", [])}
    for name in sorted(names - {PARTITION}):
        files.append(need(srams / f"{name}_{SRAM_CORNERS[role]}.lib", f"{name} Liberty"))
    return files


def level_views(level, roles, work):
    """The level's final netlist and its parasitics at each corner.

    By default these are the sign-off command's own (its layout/final.v and parasitics/CORNER.spef). With
    ESTIMATE_PARASITICS=1 they are written from the level's database instead, with parasitics estimated
    from placement, which is how development databases are read."""
    results = ROOT / "build" / level / "results" / PLATFORM / level / FINAL_VARIANT[level]
    name = "TOP" if level == TOP else "PARTITION"
    if os.environ.get("ESTIMATE_PARASITICS") == "1":
        odb = need(os.environ.get(f"{name}_ODB", results / "6_final.odb"), f"{level} database")
        netlist, spef = work / f"{level}.v", work / f"{level}.spef"
        if not (netlist.exists() and spef.exists() and netlist.stat().st_mtime > odb.stat().st_mtime):
            script = work / f"{level}_estimate.tcl"
            script.write_text("\n".join([
                *(f"read_liberty {{{path}}}" for path in liberty("slow")),
                f"read_db {{{odb}}}",
                f"source {{{os.environ.get('FLOW_HOME')}/platforms/{PLATFORM}/setRC.tcl}}",
                f"write_verilog {{{netlist}}}",
                f"estimate_parasitics -placement -spef_file {{{spef}}}", ""]))
            run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"{level}_estimate.log")
        need(netlist, f"{level} netlist")
        return netlist, {role: need(spef, f"{level} parasitics") for role in roles}, f"estimated at placement from {odb}"
    out = pathlib.Path(os.environ.get(f"{name}_SIGNOFF", ROOT / "build" / "signoff" / level))
    netlist = need(out / "layout" / "final.v", f"{level} netlist")
    spefs = {role: slash_divider(need(out / "parasitics" / f"{CORNERS[role]}.spef", f"{level} parasitics"), work)
             for role in roles}
    return netlist, spefs, f"extracted by the sign-off run in {out}"


def slash_divider(spef, work):
    """The SPEF, or a copy with '/' as divider where the sign-off command put '|'.

    The command reads a flat database, in which a slash is part of a name. Read against a Verilog netlist, those names
    are found only through the slash."""
    with open(spef, errors="replace") as stream:
        head = [stream.readline() for _ in range(40)]
    if not any(line.startswith("*DIVIDER |") for line in head):
        return spef
    copy = work / f"{spef.parent.parent.name}_{spef.name}"
    if copy.exists() and copy.stat().st_mtime > spef.stat().st_mtime:
        return copy
    with open(spef, errors="replace") as source, open(copy, "w") as target:
        for number, line in enumerate(source):
            target.write("*DIVIDER /\n" if number < 40 and line.startswith("*DIVIDER |") else line)
    return copy


def session(work, tag, mode, role, views, extra, after=()):
    """An sta script that loads the flat design in a mode at a corner, then runs the lines in after."""
    (top, top_spefs, _), (partition, partition_spefs, _) = views
    sdc = modes(TOP)[mode] + [HERE / "flat_timing.sdc"] + [pathlib.Path(path) for path in extra]
    script = work / f"{tag}.tcl"
    script.write_text("\n".join([
        f"set flat(libs) [list {tcl_list(liberty(role))}]",
        f"set flat(top) {{{top}}}",
        f"set flat(partition) {{{partition}}}",
        f"set flat(top_spef) {{{top_spefs[role]}}}",
        f"set flat(partition_spef) {{{partition_spefs[role]}}}",
        f"set flat(copies) [list {tcl_list(COPIES)}]",
        f"set flat(sdc) [list {tcl_list(sdc)}]",
        f"set flat(root) {{{SDC_ROOT}}}",
        f"set flat(mode) {mode}",
        f"set flat(corner) {CORNERS[role]}",
        f"set flat(role) {role}",
        f"source {{{HERE / 'flat_timing.tcl'}}}",
        *after, ""]))
    return script


def figures(text):
    found = dict(re.findall(r"^FLAT (\w+) (.+)$", text, re.M))
    found["unmatched"] = str(len(re.findall(r"^Warning.* not found", text, re.M)))
    found["loose"] = re.findall(r"^FLAT_LOOSE (\S+)$", text, re.M)
    return found


def main():
    report = Report("flat_timing")
    misses = []
    try:
        work = work_folder("flat_timing")
        roles = ["slow", "fast"]
        views = (level_views(TOP, roles, work), level_views(PARTITION, roles, work))
        top_modes = modes(TOP)
        if set(top_modes) != {"fast", "slow", "shift"} or set(modes(PARTITION)) != set(top_modes):
            raise Failure(f"modes of the two levels are {sorted(top_modes)} and {sorted(modes(PARTITION))}")
        extra = os.environ.get("EXTRA_SDC", "").split()
        report.add(f"flat timing of {TOP} with the {PARTITION} netlist linked at {', '.join(COPIES)}")
        report.add(f"{TOP}: {views[0][0]}, parasitics {views[0][2]}")
        report.add(f"{PARTITION}: {views[1][0]}, parasitics {views[1][2]}, read once for each copy")
        report.add(f"constraints: the top's SDC of each mode and {HERE.relative_to(ROOT) / 'flat_timing.sdc'}"
                   + (f", with {' '.join(extra)}" if extra else ""))
        report.add()

        jobs = [(mode, role) for mode in ("fast", "slow", "shift") for role in roles]
        if os.environ.get("JOBS"):
            jobs = [tuple(job.split(":")) for job in os.environ["JOBS"].split()]

        def one(job):
            mode, role = job
            tag = f"{mode}_{role}"
            log = work / f"{tag}.log"
            script = session(work, tag, mode, role, views, extra, ["report_flat_timing"])
            started = time.time()
            try:
                text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log)
            except Failure as error:
                return job, error, time.time() - started, log
            return job, figures(text), time.time() - started, log

        rows, details, loose = [], [], {}
        wanted = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "unconstrained", "unannotated", "unmatched",
                  "setup_path", "hold_path"]
        for (mode, role), found, seconds, log in each(one, jobs):
            place = f"{mode}/{CORNERS[role]}"
            try:
                if isinstance(found, Failure):
                    raise found
                if lost := [key for key in wanted if key not in found]:
                    raise Failure(f"{', '.join(lost)} not in {log}")
                try:
                    setup_wns, setup_tns, hold_wns, hold_tns = (float(found[key]) for key in wanted[:4])
                    unconstrained, unannotated, unmatched = (int(found[key]) for key in wanted[4:7])
                except ValueError:
                    raise Failure(f"a figure in {log} cannot be read")
            except Failure as error:
                rows.append([mode, CORNERS[role], "-", "-", "-", "-", "-", "-", "-", f"{seconds:.0f}"])
                details.append(f"{place}: {error}")
                misses.append(f"{place} did not run")
                continue
            rows.append([mode, CORNERS[role], f"{setup_wns:.3f}", f"{setup_tns:.3f}", f"{hold_wns:.3f}",
                         f"{hold_tns:.3f}", unconstrained, unannotated, unmatched, f"{seconds:.0f}"])
            details.append(f"{place}: worst setup {found['setup_path']}, worst hold {found['hold_path']}")
            if setup_wns < 0:
                misses.append(f"{place} setup WNS {setup_wns:.3f} ns")
            if hold_wns < 0:
                misses.append(f"{place} hold WNS {hold_wns:.3f} ns")
            loose.setdefault(role, []).append(set(found["loose"]))
            if unconstrained:
                details.append(f"{place}: unconstrained {', '.join(found['loose'][:5])}"
                               + (" and more" if unconstrained > 5 else ""))
            if unmatched:
                misses.append(f"{place} {unmatched} names in the netlists, parasitics or constraints not found")
            if unannotated:
                misses.append(f"{place} {unannotated} drivers without parasitics")

        # as for the sign-off command, an endpoint that one mode leaves untimed must be timed in another
        for role, found in loose.items():
            if never := set.intersection(*found):
                misses.append(f"{CORNERS[role]} {len(never)} endpoints unconstrained in every mode ({sorted(never)[0]} ...)")
        report.table(["mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "unconstrained",
                      "unannotated", "not_found", "time_s"], rows)
        report.add("slack in ns; setup includes recovery and clock gating, hold includes removal")
        report.add()
        for line in details:
            report.add(line)
        report.add(f"sessions and logs in {work}")
    except (Failure, OSError) as error:
        misses.append(str(error))
    except Exception as error:
        misses.append(f"the script stopped ({type(error).__name__}: {error})")
    return report.finish(misses)


if __name__ == "__main__":
    sys.exit(main())
