import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
BENCH = SCRIPTS / "scan_shift" / "scan_shift_tb.sv"
OWN_MODELS = [
    SCRIPTS / "four_state" / "ICGx1_ASAP7_75t_R.v",
    SCRIPTS / "four_state" / "fakeram_256x128.v",
    SCRIPTS / "scan_shift" / "TAPCELL_ASAP7_75t_R.v",
    Path("models/fakeregfile_64x64.sv").resolve(),
]
PARTITIONS = ["tpf_bank", "tpf_seq"]
SCAN_EXCLUDE = "first_stage_reg"
LIBERTY_GROUPS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]
THREADS = "2"


def fail(message):
    print(f"scan-shift: FAIL, {message}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")
    return Path(log).read_text()


def chain_report(level):
    path = Path(f"build/{level}/reports/scan_chains.rpt")
    if not path.exists():
        fail(f"{path} is missing")
    chains = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 4:
            index = int(re.search(r"\[(\d+)\]", fields[0]).group(1))
            chains[index] = (fields[2], int(fields[3]))
    return chains


# INSTANCES OF A NETLIST
# Each instance becomes (master, name, {pin: [nets]}), a bus pin listing its nets from bit 0 up.
def instances(text):
    result = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.DOTALL)
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin_name, net in pin.findall(body):
            net = net.strip()
            if net.startswith("{"):
                nets = [n.strip() for n in net[1:-1].split(",")]
                pins[pin_name] = list(reversed(nets))
            else:
                pins[pin_name] = [net]
        result.append((master, name, pins))
    return result


# The expected chain of each top scan port: the top's own chains from its report, and those
# that run through a partition from that partition's report, found through the port buffers.
def top_chains(cells):
    chains = chain_report("tpf_top")
    loads = {}
    for master, name, pins in cells:
        for pin_name, nets in pins.items():
            for bit, net in enumerate(nets):
                loads.setdefault(net, []).append((master, name, pin_name, bit))
    for index in range(24):
        if index in chains:
            continue
        net = f"scan_in[{index}]"
        for step in range(8):
            sinks = loads.get(net, [])
            partition = [s for s in sinks if s[0] in PARTITIONS and s[2] == "scan_in"]
            if partition:
                master, name, _, bit = partition[0]
                clock, length = chain_report(master)[bit]
                chains[index] = (clock, length)
                print(f"scan-shift: scan_in[{index}] enters {name} scan_in[{bit}]")
                break
            buffers = [s for s in sinks if s[0].startswith("BUF") and s[2] == "A"]
            if len(buffers) != 1:
                break
            buffer = next(c for c in cells if c[1] == buffers[0][1])
            net = buffer[2]["Y"][0]
        if index not in chains:
            fail(f"scan_in[{index}] reaches no chain of the top or of a partition")
    return chains


def liberty_models(out):
    target = out / "cells.v"
    if target.exists():
        return target
    directory = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    commands = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, suffix in LIBERTY_GROUPS:
            path = directory / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{suffix}"
            if not path.exists():
                fail(f"{path} is missing")
            commands.append(f"read_liberty -ignore_miss_func {path}")
    commands.append(f"write_verilog -noattr {target}")
    run(["yosys", "-q", "-p", "; ".join(commands)], out / "cells.log", 600)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--stage", default="4_place", help="database of each level, 4_place or final")
    parser.add_argument("--cut", action="store_true", help="tie low the scan input of the middle scan flop")
    arguments = parser.parse_args()

    start = time.time()
    level = arguments.level
    out = Path(arguments.out)
    work = out / (level + ("_cut" if arguments.cut else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # NETLISTS
    levels = [level] + (PARTITIONS if level == "tpf_top" else [])
    netlists = []
    for name in levels:
        database = Path(f"build/{name}/{arguments.stage}.odb")
        if not database.exists():
            fail(f"{database} is missing")
        netlist = work / f"{name}.v"
        environment = dict(os.environ, DATABASE=str(database), NETLIST=str(netlist))
        run(["openroad", "-threads", THREADS, "-no_init", "-no_splash", "-exit", str(SCRIPTS / "scan_shift.tcl")],
            work / f"{name}_netlist.log", 600, environment)
        netlists.append(netlist)

    text = netlists[0].read_text()
    cells = instances(text)
    expected = top_chains(cells) if level == "tpf_top" else chain_report(level)

    # Every flop but a synchroniser's first stage must be a scan flop.
    scan_flops = 0
    plain_flops = []
    for name_of_level, path in zip(levels, netlists):
        copies = sum(1 for c in cells if c[0] == name_of_level) if name_of_level != level else 1
        for master, name, pins in instances(path.read_text()):
            if master.startswith("SDF"):
                scan_flops += copies
            elif master.startswith(("DFF", "DHL", "DLL")) and SCAN_EXCLUDE not in name:
                plain_flops.append(name)

    # The bad input: the SI pin of the middle flop of chain 0 is tied low.
    if arguments.cut:
        flops = [(name, pins) for master, name, pins in cells if master.startswith("SDF")]
        if not flops:
            fail("no scan flop to cut")
        name, pins = flops[len(flops) // 2]
        net = pins["SI"][0]
        pattern = re.compile(r"(" + re.escape(name) + r"\s*\((?:[^;]*?))\.SI\(" + re.escape(net) + r"\s*\)", re.DOTALL)
        text, count = pattern.subn(lambda m: m.group(1) + ".SI(1'b0)", text, count=1)
        if count != 1:
            fail("the cut did not apply")
        netlists[0].write_text(text)
        print(f"scan-shift: bad input, SI of {name} tied low")

    # BUILD
    # The ECO may swap a clock gate to another size or threshold voltage. Each such master
    # takes the one clock gate model under its own name.
    gate_model = OWN_MODELS[0]
    gate_variants = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\b", "\n".join(p.read_text() for p in netlists)))
                           - {gate_model.stem})
    variant_models = []
    for variant in gate_variants:
        path = work / f"{variant}.v"
        path.write_text(gate_model.read_text().replace(gate_model.stem, variant))
        variant_models.append(path)
    models = [liberty_models(out)] + OWN_MODELS + variant_models
    for path in models + [BENCH]:
        if not path.exists():
            fail(f"{path} is missing")
    chains = len(expected) if level != "tpf_top" else 24
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               f"-DSCAN_TOP={level}", f"-DSCAN_CHAINS={chains}", "--Mdir", str(work / "obj"), "-o", "scan_shift"]
    if level == "tpf_top":
        command.append("-DSCAN_APB")
    command += [str(p) for p in models + netlists + [BENCH]]
    build_start = time.time()
    run(command, work / "verilator.log", 1800)
    build_seconds = time.time() - build_start

    # SHIFT, ONE CLOCK DOMAIN AT A TIME
    # A chain that holds a flop of another clock does not shift while only its own clock runs.
    cycles = max(length for clock, length in expected.values()) + 300
    measured = {}
    for domain in sorted({clock for clock, length in expected.values()}):
        trace = run([str(work / "obj" / "scan_shift"), f"+cycles={cycles}", f"+domain={domain}"],
                    work / f"shift_{domain}.log", 1200)
        if "SCAN_SHIFT_END" not in trace:
            fail(f"the shift in {domain} did not finish, see {work / f'shift_{domain}.log'}")
        samples = [line.split()[1:] for line in trace.splitlines() if line.startswith("S ")]
        stream_in = [int(s[0], 16) for s in samples]
        stream_out = [int(s[1], 16) for s in samples]
        for index, (clock, length) in sorted(expected.items()):
            if clock != domain:
                continue
            bits_in = [(v >> index) & 1 for v in stream_in]
            bits_out = [(v >> index) & 1 for v in stream_out]
            measured[index] = match(bits_in, bits_out)

    # VERDICT
    problems = []
    total = 0
    for index, (clock, length) in sorted(expected.items()):
        found = measured.get(index)
        if found is None:
            problems.append(f"chain {index} ({clock}) is broken: no delay of its input appears at scan_out[{index}]")
            print(f"scan-shift: chain {index:2d} {clock:9s} report {length:5d}  measured broken")
            continue
        found_length, inverted = found
        total += found_length
        parity = "inverting" if inverted else "not inverting"
        print(f"scan-shift: chain {index:2d} {clock:9s} report {length:5d}  measured {found_length:5d}  {parity}")
        if found_length != length:
            problems.append(f"chain {index} is {found_length} flops long, the report says {length}")
        if inverted != (found_length % 2 == 1):
            problems.append(f"chain {index} is {parity} with {found_length} QN-only flops")
    if total != scan_flops and not problems:
        problems.append(f"the chains hold {total} flops, the netlist {scan_flops} scan flops")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")

    seconds = time.time() - start
    print(f"scan-shift: {scan_flops} scan flops, {len(expected)} chains, {cycles} shift cycles a clock, "
          f"Verilator build {build_seconds:.0f} s")
    for problem in problems:
        print(f"scan-shift: {problem}")
    if problems:
        fail(f"{level}, {len(problems)} problems ({seconds:.0f} s)")
    print(f"scan-shift: PASS, {level}, {len(expected)} chains of {total} flops shift as reported ({seconds:.0f} s)")


# The smallest delay d at which every output bit from cycle d on equals the input bit d cycles
# earlier, inverted or not for the whole stream. After edge k the chain's last flop holds the bit
# that entered at edge k - (length - 1), so the length is d + 1.
def match(bits_in, bits_out):
    cycles = len(bits_in)
    for delay in range(cycles - 256):
        for inverted in (0, 1):
            if all(bits_out[k] == bits_in[k - delay] ^ inverted for k in range(delay, cycles)):
                return delay + 1, inverted == 1
    return None


if __name__ == "__main__":
    main()
