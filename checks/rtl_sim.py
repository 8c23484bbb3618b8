import glob
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


class Verdict:
    def __init__(self, title):
        self.title = title
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"FAIL {message}", flush=True)

    def note(self, message):
        print(f"note: {message}", flush=True)

    def finish(self):
        if self.failures:
            print(f"{self.title} CHECK FAIL {self.failures}", flush=True)
            sys.exit(1)
        print(f"{self.title} CHECK PASS", flush=True)
        sys.exit(0)


# Icarus notes each always_comb that reads a constant part select, which costs nothing here.
ICARUS_NOISE = re.compile(r"sorry: constant selects in always_\* processes")


def run_tool(command, log, timeout, cwd=None):
    log = Path(log)
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        log.write_text(expired.stdout or "")
        raise CheckError(f"{Path(command[0]).name} ran past {timeout} s (log {log})")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join([line for line in result.stdout.splitlines() if not ICARUS_NOISE.search(line)][-15:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


# DESIGN SOURCES
def design_files(design="rxa", root=ROOT):
    description = json.loads((ROOT / "designs" / f"{design}.json").read_text())
    files = []
    for pattern in description["files"]:
        matches = sorted(glob.glob(str(root / pattern)))
        if not matches:
            raise CheckError(f"{pattern} of designs/{design}.json matches no file")
        files += [Path(match) for match in matches if Path(match) not in files]
    return files


# The design's files, patched in a copy under work, with whole modules replaced by the given files
def sources(work, replacements=(), patches=()):
    files = design_files()
    if patches:
        copy = work / "source"
        shutil.rmtree(copy, ignore_errors=True)
        # The final revision's patch changes the models and benches too, and adds RTL files, so the folders are
        # copied whole and the design's patterns are matched in the copy.
        for folder in ("rtl", "model", "tb"):
            shutil.copytree(ROOT / folder, copy / folder)
        for patch in patches:
            run_tool(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())],
                     work / "patch.log", 60)
        files = design_files(root=copy)

    replaced = set()
    for replacement in replacements:
        replaced |= module_names(replacement)
    kept = [path for path in files if not module_names(path) & replaced]
    return kept + [Path(replacement).resolve() for replacement in replacements]


# CELL AND MACRO MODELS
# The ICG's latch is open while the clock is low, so the enable counts from the edge after it is set. An
# unknown enable passes no edge, so that no flop behind it counts as clocked. With a watch flag, the first
# edge with an unknown enable while the flag is set is reported.
def clock_gate_model(name, watch=None):
    report = ""
    if watch:
        report = f"""  reg reported = 1'b0;
  always @(posedge CLK)
    if ({watch} && enable_latched !== 1'b0 && enable_latched !== 1'b1 && !reported) begin
      reported = 1'b1;
      $display("CLOCK_GATE_UNKNOWN %m");
    end
"""
    return f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & (enable_latched === 1'b1);
{report}endmodule
"""


# The SRAMs behave as their wrappers specify. A write replaces the word, a read returns the old word, and a
# cycle without chip enable leaves the output unknown. The kit's model ORs a write into the old word instead.
def ram_model(name, bits):
    return f"""module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [{bits - 1}:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [{bits - 1}:0] wd_in;
  input clk;
  input ce_in;
  reg [{bits - 1}:0] memory [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else
      rd_out <= {{{bits}{{1'bx}}}};
endmodule
"""


def rtl_models(work, watch=None):
    path = work / ("models_watched.v" if watch else "models.v")
    models = [clock_gate_model("ICGx1_ASAP7_75t_L", watch), ram_model("fakeram_256x128", 128),
              ram_model("fakeram_256x64", 64)]
    path.write_text("`timescale 1ps/1ps\n" + "".join(models))
    return path


# ICARUS
def icarus_build(work, top, files, includes=(), timeout=300):
    image = work / f"{top}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top]
    command += [f"-I{path}" for path in includes] + [str(path) for path in files]
    output = run_tool(command, work / "compile.log", timeout)
    for line in output.splitlines():
        if line.strip() and not ICARUS_NOISE.search(line):
            print(f"iverilog: {line}", flush=True)
    return image


def icarus_run(work, image, name, plusargs=(), timeout=600):
    log = work / f"{name}.log"
    return run_tool(["vvp", "-n", str(image)] + list(plusargs), log, timeout).splitlines()
