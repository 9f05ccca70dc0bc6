# Simulation models of the kit's cells

import gzip
import os
import re
import subprocess
from pathlib import Path

LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
GATING_ROLES = {
    "clock_gate_clock_pin": "clock",
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_out_pin": "out",
}


def liberty_files(platform):
    folder = Path(platform) / "lib" / "NLDM"
    found = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found += sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
    return found


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Find the integrated clock gates, which yosys cannot model from a state table
def clock_gates(path):
    gates = {}
    cell = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            found = CELL.match(line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            found = PIN.match(line)
            if found:
                pin = found.group(1)
                continue
            if cell is None:
                continue
            if "clock_gating_integrated_cell" in line:
                style = line.split(":")[1].strip(" ;\n\"")
                gates.setdefault(cell, {})["style"] = style
            for attribute, role in GATING_ROLES.items():
                if attribute in line and "true" in line and pin is not None:
                    gates.setdefault(cell, {})[role] = pin
    return gates


def clock_gate_model(name, gate):
    if gate.get("style") != "latch_posedge_precontrol":
        raise ValueError(f"{name}: clock gate style {gate.get('style')} has no model")
    clock = gate["clock"]
    enable = gate["enable"]
    test = gate["test"]
    out = gate["out"]
    return "\n".join([
        f"module {name} ({clock}, {enable}, {test}, {out});",
        f"  input {clock};",
        f"  input {enable};",
        f"  input {test};",
        f"  output {out};",
        "  reg enable_latch;",
        f"  always @* if (!{clock}) enable_latch = {enable} | {test};",
        f"  assign {out} = {clock} & enable_latch;",
        "endmodule",
        "",
    ])


def sequential_gates(files):
    gates = {}
    for path in files:
        if "_SEQ_" in path.name:
            gates.update(clock_gates(path))
    return gates


# Write the clock gate models alone, for RTL that instantiates them
def write_clock_gate_models(platform, target):
    gates = sequential_gates(liberty_files(platform))
    if not gates:
        raise FileNotFoundError(f"no clock gates in the Liberty files under {platform}/lib/NLDM")
    Path(target).write_text("\n".join(clock_gate_model(name, gate) for name, gate in sorted(gates.items())))
    return set(gates)


# Write one Verilog file with a model of every cell of the kit's TT libraries
def write_cell_models(platform, target, log):
    files = liberty_files(platform)
    if not files:
        raise FileNotFoundError(f"no Liberty files under {platform}/lib/NLDM")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    logic = Path(target).with_suffix(".logic.v")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {logic}"],
                       check=True, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    gates = sequential_gates(files)
    text = logic.read_text()
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    extra = [clock_gate_model(name, gate) for name, gate in sorted(gates.items()) if name not in defined]
    Path(target).write_text(text + "\n" + "\n".join(extra))
    logic.unlink()
    return defined | set(gates)


# Add empty modules for pinless physical cells such as taps and fillers
def write_physical_models(modules, defined, target):
    masters = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master in modules or instance.master in defined:
                continue
            masters.setdefault(instance.master, False)
            if instance.pins and any(instance.pins.values()):
                masters[instance.master] = True
    missing = sorted(name for name, connected in masters.items() if connected)
    empty = sorted(name for name, connected in masters.items() if not connected)
    Path(target).write_text("".join(f"module {name};\nendmodule\n" for name in empty))
    return missing, empty
