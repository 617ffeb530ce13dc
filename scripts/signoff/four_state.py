#!/usr/bin/env python3
import os
import pathlib
import re
import subprocess
import sys
import time

from scan_shift import (BENCHES, CELL_VERILOG, LEVELS, ROOT, Design, Failure, Report, cell_interfaces, final_netlist,
                        need_file, read_netlist, run, srams, SRAM_VERILOG, work_folder)

PACKAGE = ROOT / "rtl" / "bafoussam_pkg.sv"
UDP_VERILOG = CELL_VERILOG.with_name("sg13g2_udp.v")

# a register output 0.1 ns after its clock, so that a flop behind more clock tree buffers than its
# source does not take the new value in a zero-delay simulation
Q_DELAY = "0.1"

DFI_BITS = ["cs_n_p0[0]", "cs_n_p0[1]", "cs_n_p1[0]", "cs_n_p1[1]", "cke_p0[0]", "cke_p0[1]", "cke_p1[0]",
            "cke_p1[1]", "odt_p0[0]", "odt_p0[1]", "odt_p1[0]", "odt_p1[1]", "ras_n_p0", "ras_n_p1", "cas_n_p0",
            "cas_n_p1", "we_n_p0", "we_n_p1"]
OUTPUTS = {
    "sched_channel": {
        "controller": [f"dfi_{name}" for name in DFI_BITS] + ["dp_tag_valid", "req_ready", "sts_ready",
                                                              "sts_self_refresh"],
        "sys": ["none", "none"],
        "ring": ["none"],
    },
    "bafoussam_sched": {
        "controller": [f"dfi{channel}_{name}" for channel in range(4) for name in DFI_BITS] +
                      [f"dp{channel}_tag_valid" for channel in range(4)] + ["mc_clk_out"],
        "sys": ["axi_arready", "axi_awready"],
        "ring": ["ring_out_valid"],
    },
}


STEPS = {
    "sched_channel": {"ready": "sts_ready", "self_refresh": "in self-refresh", "resumed": "resumed"},
    "bafoussam_sched": {"rate_write": "RATE_CONTROL written", "fast_rate": "fast rate reported",
                        "traffic": "16 requests accepted"},
}


def package_values():
    text = need_file(PACKAGE, "package").read_text()
    values = {}
    for name in ("SYS_RESET_CYCLES", "MC_RESET_CYCLES", "RING_RESET_CYCLES"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise Failure(f"no {name} in {PACKAGE}")
        values[name] = int(match.group(1))
    struct = re.search(r"typedef\s+struct\s+packed\s*\{([^}]*)\}\s*timing_t\s*;", text)
    if not struct:
        raise Failure(f"no timing_t in {PACKAGE}")
    widths = []
    for line in struct.group(1).split(";"):
        match = re.search(r"logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if match:
            widths.append(int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1)
    for rate in ("SLOW", "FAST"):
        match = re.search(rf"TIMING_{rate}_DEFAULT\s*=\s*'\{{([^}}]*)\}}", text)
        if not match:
            raise Failure(f"no TIMING_{rate}_DEFAULT in {PACKAGE}")
        fields = [int(value) for value in re.findall(r"\d+'d(\d+)", match.group(1))]
        if len(fields) != len(widths) or sum(widths) != 82:
            raise Failure(f"TIMING_{rate}_DEFAULT has {len(fields)} fields in {sum(widths)} bits, the bench takes 82")
        packed = 0
        for value, width in zip(fields, widths):
            packed = packed << width | value
        values[rate] = f"{packed:x}"
    return values


def cell_models(work):
    text = need_file(CELL_VERILOG, "cell model").read_text()
    text, count = re.subn(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({Q_DELAY}) (\1,", text)
    if count == 0:
        raise Failure(f"no register output found to delay in {CELL_VERILOG}")
    models = work / "cells_q_delay.v"
    models.write_text(text)
    return [models, need_file(UDP_VERILOG, "cell primitives")]


# the partition with a port driven by a flop that has no reset and holds its value
def uninitialised_output(netlist, work, port="dfi_cs_n_p0[0]"):
    modules = read_netlist(netlist)
    interfaces = cell_interfaces([CELL_VERILOG] + sorted(SRAM_VERILOG.glob("RM_IHPSG13_*_bm_bist.v")))
    design = Design(modules["sched_channel"], interfaces)
    drivers = design.drivers.get(design.find(port), [])
    clocks = [pins["CLK"][0] for cell, pins in design.cells.values() if "SCD" in pins and pins.get("CLK")]
    if len(drivers) != 1 or not clocks:
        raise Failure(f"self-test cannot find the driver of {port} in {netlist}")
    instance, pin = drivers[0]
    text = pathlib.Path(netlist).read_text()
    connection = re.compile(rf"\.{pin}\(\s*{re.escape(port)}\s*\)")
    if len(connection.findall(text)) != 1:
        raise Failure(f"self-test cannot rewire {instance}/{pin} in {netlist}")
    text = connection.sub(f".{pin}(selftest_unused)", text)
    header = text.index(";", text.index("module sched_channel")) + 1
    text = text[:header] + "\n wire selftest_unused;" + text[header:]
    flop = (f" sg13g2_dfrbpq_1 selftest_flop (.CLK({clocks[0]}), .D({port}), .RESET_B(1'b1), .Q({port}));\n"
            "endmodule")
    text = re.sub(r"endmodule\s*$", flop, text.rstrip()) + "\n"
    broken = work / "sched_channel_uninitialised.v"
    broken.write_text(text)
    return broken


def simulate(name, level, netlists, designs, work, values, fast, run_ns, report):
    top_level = level == "bafoussam_sched"
    binary = work / f"{level}.vvp"
    if not binary.exists():
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(binary)]
        if top_level:
            command.append("-DTOP_LEVEL")
        command += [str(path) for path in netlists + cell_models(work) + srams(designs)]
        command.append(str(need_file(BENCHES / "four_state_tb.sv", "four-state bench")))
        started = time.time()
        run(command, work / f"{level}_iverilog.log", int(os.environ.get("FOUR_STATE_BUILD_TIMEOUT", 1800)))
        report.add(f"{level}: iverilog build {time.time() - started:.0f} s")
    log = work / f"{name}.log"
    command = ["vvp", "-n", str(binary), f"+sys_reset_cycles={values['SYS_RESET_CYCLES']}",
               f"+mc_reset_cycles={values['MC_RESET_CYCLES']}", f"+ring_reset_cycles={values['RING_RESET_CYCLES']}",
               f"+timing={values['FAST' if fast else 'SLOW']}", f"+run_ns={run_ns}"]
    if fast:
        command.append("+fast")
    started = time.time()
    run(command, log, int(os.environ.get("FOUR_STATE_RUN_TIMEOUT", 3600)))
    seconds = time.time() - started
    return read_log(name, level, log, seconds, report)


def read_log(name, level, log, seconds, report):
    lines = pathlib.Path(log).read_text().splitlines()
    for line in lines:
        if line.startswith("FOUR STATE ERROR"):
            raise Failure(f"{name}: {line[17:]} (see {log})")
    if "FOUR STATE DONE" not in lines:
        raise Failure(f"{name}: bench did not finish (see {log})")
    releases = {}
    unknown = {}
    at_end = set()
    end = None
    clock_edges = None
    tags = None
    reached = {}
    for line in lines:
        if match := re.fullmatch(r"release (\w+) ([\d.]+)", line):
            releases[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"unknown (controller|sys|ring) ([\d.]+) ([01xz]+)", line):
            group, moment, bits = match.group(1), float(match.group(2)), match.group(3)
            names = OUTPUTS[level][group]
            if len(bits) != len(names):
                raise Failure(f"{name}: {group} vector has {len(bits)} bits, expected {len(names)} (see {log})")
            for index, value in enumerate(reversed(bits)):
                if value in "xz":
                    unknown.setdefault(names[index], moment)
        elif match := re.fullmatch(r"end ([\d.]+) controller ([01xz]+) sys ([01xz]+) ring ([01xz]+)", line):
            end = float(match.group(1))
            for group, bits in zip(("controller", "sys", "ring"), match.groups()[1:]):
                for index, value in enumerate(reversed(bits)):
                    if value in "xz":
                        at_end.add(OUTPUTS[level][group][index])
        elif match := re.fullmatch(r"mc_clk_out rising edges (\d+) last period ([\d.]+)", line):
            clock_edges = int(match.group(1))
            report_period = float(match.group(2))
        elif match := re.fullmatch(r"tags (\d+)", line):
            tags = int(match.group(1))
        elif match := re.fullmatch(r"step (\w+) ([\d.]+)", line):
            reached[match.group(1)] = float(match.group(2))
        elif line.startswith(("release", "unknown", "end ", "step", "mc_clk_out", "tags")):
            raise Failure(f"{name}: cannot read bench line '{line}' (see {log})")
    if sorted(releases) != ["mc_rst_n", "ring_rst_n", "sys_rst_n"] or end is None:
        raise Failure(f"{name}: bench log incomplete (see {log})")
    if sorted(reached) != sorted(STEPS[level]):
        raise Failure(f"{name}: bench passed {', '.join(reached) or 'no step'} (see {log})")
    for output in at_end - set(unknown):
        unknown[output] = end
    release_text = ", ".join(f"{reset} {moment:.1f}" for reset, moment in sorted(releases.items()))
    steps = ", ".join(f"{STEPS[level][step]} {reached[step] / 1000:.1f} us" for step in STEPS[level])
    report.add(f"{name}: {seconds:.0f} s, resets released at {release_text} ns, {steps}, end {end / 1000:.1f} us, "
               f"{len(unknown)} outputs unknown")
    for output, first in sorted(unknown.items(), key=lambda item: item[1]):
        report.add(f"  {output} unknown from {first:.1f} ns{', and at the end' if output in at_end else ''}")
    if level == "bafoussam_sched":
        if clock_edges is None or tags is None:
            raise Failure(f"{name}: no count of mc_clk_out edges or tags (see {log})")
        report.add(f"  mc_clk_out rose {clock_edges} times after mc_rst_n was released, last period "
                   f"{report_period:.3f} ns, {tags} tags sent")
        if clock_edges == 0:
            unknown.setdefault("mc_clk_out (stopped)", end)
    return unknown


def check(levels, work, report, selftest):
    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            raise Failure(f"{tool} not found")
    if any(level not in LEVELS for level in levels):
        raise Failure(f"unknown level in {levels}")
    values = package_values()
    run_ns = int(os.environ.get("FOUR_STATE_RUN_NS", 600000))
    report.add(f"reset lengths: sys_rst_n {values['SYS_RESET_CYCLES']} sys_clk, mc_rst_n "
               f"{values['MC_RESET_CYCLES']} mc_slow_clk, ring_rst_n {values['RING_RESET_CYCLES']} ring_clk cycles")
    report.add("each control output must be 0 or 1 from the release of its own domain's reset to the end")

    if selftest == "missing":
        os.environ["FOUR_STATE_CHANNEL"] = str(work / "none.v")
        report.add("bad input: no partition netlist")
    channel = final_netlist("sched_channel", "FOUR_STATE_CHANNEL", work, report)
    if selftest == "uninitialised":
        channel = uninitialised_output(channel, work)
        report.add("bad input: dfi_cs_n_p0[0] driven by a flop without reset that holds its value")
    report.add(f"netlist {channel}")
    netlists = {"sched_channel": [channel]}
    if "bafoussam_sched" in levels:
        top = final_netlist("bafoussam_sched", "FOUR_STATE_TOP", work, report)
        report.add(f"netlist {top}")
        netlists["bafoussam_sched"] = [channel, top]
    interfaces = cell_interfaces([CELL_VERILOG] + sorted(SRAM_VERILOG.glob("RM_IHPSG13_*_bm_bist.v")))
    for binary in work.glob("*.vvp"):
        binary.unlink()

    misses = []
    for level in levels:
        modules = {}
        for netlist in netlists[level]:
            modules.update(read_netlist(netlist))
        if level not in modules:
            raise Failure(f"no module {level} in the netlists")
        interfaces.update({name: modules[name] for name in LEVELS if name in modules})
        designs = {name: Design(modules[name], interfaces) for name in LEVELS if name in modules}
        runs = [("channel_fast", True), ("channel_slow", False)] if level == "sched_channel" else [("top", False)]
        for name, fast in runs:
            unknown = simulate(name, level, netlists[level], designs, work, values, fast, run_ns, report)
            if unknown:
                first = min(unknown, key=unknown.get)
                misses.append(f"{name} {len(unknown)} outputs unknown, first {first}")
    if misses:
        raise Failure(", ".join(misses))


# bad inputs for the self-test and the cause that the check must give
SELFTESTS = {
    "missing": r"sched_channel netlist .* missing",
    "uninitialised": r"unknown, first dfi_cs_n_p0\[0\]",
}


def main():
    selftest = os.environ.get("FOUR_STATE_SELFTEST")
    key = f"four_state_selftest_{selftest}" if selftest else "four_state"
    levels = os.environ.get("FOUR_STATE_LEVELS", "sched_channel" if selftest else "sched_channel bafoussam_sched")
    report = Report(key)
    try:
        if selftest and selftest not in SELFTESTS:
            raise Failure(f"no self-test {selftest}, known: {', '.join(SELFTESTS)}")
        check(levels.split(), work_folder(key), report, selftest)
        if selftest:
            return report.finish("four_state passed on a bad input")
        return report.finish()
    except Failure as failure:
        if not selftest or selftest not in SELFTESTS:
            return report.finish(str(failure))
        report.add(f"four_state: FAIL {failure}")
        if not re.search(SELFTESTS[selftest], str(failure)):
            return report.finish("four_state failed on the bad input for another cause")
        return report.finish()
    except Exception as error:
        return report.finish(f"script error {type(error).__name__}: {error}")


if __name__ == "__main__":
    sys.exit(main())
