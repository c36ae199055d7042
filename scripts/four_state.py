import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "four_state"
MODELS = [CHECK / "ICGx1_ASAP7_75t_R.v", CHECK / "fakeram_256x128.v", Path("models/fakeregfile_64x64.sv")]
BENCH = CHECK / "four_state_tb.sv"
EXPECTED_COMPLETIONS = 3
EXPECTED_RESPONSES = 16

# The bad input: the read port's hold register loses its reset.
BAD_PATCH = Path("tests/cases/four_state_hold_without_reset.patch")


def fail(message):
    print(f"four-state: FAIL, {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    if command[0] == "patch" and result.returncode != 0:
        fail(f"{BAD_PATCH} does not apply, see {log}")
    return result.returncode, Path(log).read_text()


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE)


def parameter_defaults(path):
    return dict(re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", Path(path).read_text()))


# Icarus cannot elaborate some SystemVerilog forms (selects into packed arrays by a loop
# variable on the left-hand side). Such a module is elaborated by Yosys from the same source,
# with case statements turned into multiplexer trees so that an unknown select stays unknown.
def elaborate(path, files, parameters, out):
    results = []
    for module in module_names(path):
        target = out / f"{module}.v"
        overrides = " ".join(f"-G {name}={value}" for name, value in parameters.get(module, {}).items())
        sources = " ".join(str(f) for f in files)
        script = (
            f"read_slang {sources} --top {module} {overrides} --empty-blackboxes; "
            f"proc; pmuxtree; opt_clean; "
            f"write_verilog -noattr -selected {target}"
        )
        code, text = run(["yosys", "-q", "-p", script], out / f"{module}.yosys.log", 600)
        if code != 0 or not target.exists():
            fail(f"Yosys could not elaborate {module}, see {out / (module + '.yosys.log')}")

        # The parent still passes its parameters, so the elaborated module declares them with
        # the values it was built for, and refuses any other.
        text = target.read_text()
        declarations = ""
        for name, value in parameters.get(module, {}).items():
            declarations += f"  parameter {name} = {value};\n"
            declarations += f"  initial if ({name} != {value}) $fatal(1, \"{module} elaborated for {name} = {value}\");\n"
        text = re.sub(r"(module\s+\\?" + module + r"\b[^;]*;\n)", lambda m: m.group(1) + declarations, text, count=1)
        target.write_text(text)
        results.append(target)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--bad", action="store_true", help="remove one control register's reset")
    arguments = parser.parse_args()

    start = time.time()
    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    design = json.loads(Path("design.json").read_text())
    files = [Path(f) for f in design["files"]]
    for path in files + MODELS + [BENCH]:
        if not path.exists():
            fail(f"{path} is missing")

    if arguments.bad:
        copy = out / "bad"
        for path in files:
            (copy / path.parent).mkdir(parents=True, exist_ok=True)
            shutil.copy(path, copy / path)
        run(["patch", "-p1", "-d", str(copy), "-i", str(BAD_PATCH.resolve())], out / "patch.log", 60)
        if "FAILED" in (out / "patch.log").read_text():
            fail(f"{BAD_PATCH} no longer applies")
        print(f"four-state: bad input, the RTL with {BAD_PATCH} applied")
        files = [copy / path for path in files]

    # Only the sequencer's NUM_CTX reaches the modules that may need elaborating, and it is
    # taken from the sequencer's default, which the top does not override.
    sequencer = next(f for f in files if f.name == "tpf_seq.sv")
    context_count = parameter_defaults(sequencer)["NUM_CTX"]

    # COMPILE
    sources = list(files)
    image = out / "tile.vvp"
    for attempt in range(len(files)):
        command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb"]
        command += [str(f) for f in sources + MODELS + [BENCH]]
        code, text = run(command, out / f"iverilog_{attempt}.log", 600)
        if code == 0:
            break
        rejected = sorted(set(re.findall(r"^(\S+\.sv):\d+: (?:error|assert)", text, re.MULTILINE)))
        rejected = [Path(r) for r in rejected if Path(r) in sources]
        if not rejected:
            fail(f"iverilog stopped, see {out / f'iverilog_{attempt}.log'}")
        for path in rejected:
            declared = parameter_defaults(path)
            if set(declared) - {"NUM_CTX"}:
                fail(f"Icarus cannot elaborate {path}, whose parameters vary by instance")
            parameters = {name: {"NUM_CTX": context_count} for name in module_names(path)} if declared else {}
            print(f"four-state: note: Icarus cannot elaborate {path}; it runs as Verilog elaborated by Yosys")
            replacement = elaborate(path, design_files(files, out), parameters, out)
            sources = [s for s in sources if s != path] + replacement
    else:
        fail("iverilog stopped")

    # SIMULATE
    code, text = run(["vvp", "-n", str(image)], out / "run.log", 300)
    if code != 0 or "FOUR_STATE_END" not in text:
        fail(f"the simulation did not finish, see {out / 'run.log'}")

    for line in text.splitlines():
        if line.startswith(("UNKNOWN", "reset released", "samples", "completion")):
            print(f"four-state: {line}")

    unknown = sorted(set(re.findall(r"^UNKNOWN (\w+) first", text, re.MULTILINE)))
    summary = re.search(r"samples (\d+), requests (\d+), fill beats (\d+), completions (\d+) \((\d+) with error\), read responses (\d+)", text)
    if not summary:
        fail(f"no summary line in {out / 'run.log'}")
    samples, requests, beats, completions, errors, responses = (int(v) for v in summary.groups())

    seconds = time.time() - start
    if unknown:
        fail(f"{len(unknown)} control outputs unknown after reset: {' '.join(unknown)} ({seconds:.0f} s)")
    if "FOUR_STATE_TIMEOUT" in text:
        fail(f"the traffic stopped before its end ({seconds:.0f} s)")
    if completions != EXPECTED_COMPLETIONS or responses != EXPECTED_RESPONSES or requests == 0:
        fail(f"the traffic did not complete: {completions} of {EXPECTED_COMPLETIONS} completions, "
             f"{responses} of {EXPECTED_RESPONSES} read responses ({seconds:.0f} s)")
    print(f"four-state: PASS, 24 control outputs known at {samples} clk samples after reset, "
          f"{requests} requests, {completions} completions, {responses} read responses ({seconds:.0f} s)")


# Kit cells and macros stay instances in elaborated modules, so that they keep their own models.
STUBS = """(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out);
endmodule
(* blackbox *)
module fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out,
    input wclk, input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
"""


def design_files(files, out):
    stubs = out / "macro_stubs.v"
    stubs.write_text(STUBS)
    return [f.resolve() for f in files] + [stubs.resolve()]


if __name__ == "__main__":
    main()
