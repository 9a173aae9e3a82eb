"""Kit cell models for simulation, built from the ASAP7 Liberty files."""

import os
import re
import shutil
import subprocess
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_PARTS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz", "SEQ": "220123.lib", "SIMPLE": "211120.lib.gz"}
FLAVOURS = ["LVT", "RVT", "SLVT"]


class CheckError(Exception):
    pass


def liberty_files():
    found = []
    for part, stem in LIBERTY_PARTS.items():
        for flavour in FLAVOURS:
            path = PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_{part}_{flavour}_SS_nldm_{stem}"
            if not path.is_file():
                raise CheckError(f"no Liberty file {path}")
            found.append(path)
    return found


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s; see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited {result.returncode}; see {log}")


# Cell models
# read_liberty skips the clock gates because their latch has no function, so we write
# their model from the Liberty cell names: a latch open while CLK is low, ANDed with CLK.
def cell_models(work, timeout):
    libraries = work / "liberty"
    libraries.mkdir(parents=True, exist_ok=True)
    commands = []
    gates = set()
    for path in liberty_files():
        plain = libraries / path.name.removesuffix(".gz")
        if path.suffix == ".gz":
            subprocess.run(f"zcat '{path}' > '{plain}'", shell=True, check=True)
        else:
            shutil.copyfile(path, plain)
        gates.update(re.findall(r"cell \((ICG\w+)\)", plain.read_text()))
        commands.append(f"read_liberty -ignore_miss_func {plain}")
    if not gates:
        raise CheckError("no clock gate cell found in the kit's Liberty")

    models = work / "cells.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log", timeout)

    lines = []
    for name in sorted(gates):
        lines += [f"module {name} (input CLK, input ENA, input SE, output GCLK);",
                  "  reg enable;",
                  "  always_latch begin",
                  "    if (!CLK)",
                  "      enable = ENA | SE;",
                  "  end",
                  "  assign GCLK = CLK & enable;",
                  "endmodule",
                  ""]
    gate_models = work / "clock_gates.v"
    gate_models.write_text("\n".join(lines))
    return [models, gate_models]
