#!/usr/bin/env python3
"""Lane tile flow stages."""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
FLOW_DIR = PROJECT_DIR / "flow"
CONFIG = FLOW_DIR / "vru_tile" / "config.mk"

# The platform sets DONT_USE_CELLS itself, so the flow passes it on make's
# command line. DFFHQx4 has no scan twin, and leaving it out maps every
# flip-flop to DFFHQN, which the floorplan replaces by SDFH.
DONT_USE_CELLS = "*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*"

# Synthesis maps to LVT alone. Repair after placement then moves only the
# cells of critical paths to SLVT, which the specification caps at 25% of
# the cells; ABC with both libraries made a third of the cells SLVT.
SYNTH_DONT_USE_CELLS = DONT_USE_CELLS + " *_ASAP7_75t_SL"

# Stages in order: own inputs, the results (for the plan, its files) and
# reports that the stage writes, and the ORFS steps that write them (none
# for the plan, which floorplan.py writes). The do- steps run without
# make's date checks, since the hashes decide.
STAGES = [
    {"name": "synth",
     "inputs": ["rtl/vru_clock_gate.sv", "rtl/vru_fp_add*.sv", "rtl/vru_lane.sv", "rtl/vru_node.sv",
                "rtl/vru_tile.sv", "constraints/vru_tile_flow.sdc", "flow/vru_tile/config.mk", "flow/tile_flow.py"],
     "results": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
                 "1_synth.odb", "1_synth.sdc"],
     "reports": ["synth_stat.txt"],
     "steps": ["do-yosys-canonicalize", "do-yosys", "do-1_synth"]},
    {"name": "plan",
     "inputs": ["flow/floorplan.py"],
     "results": ["tile_plan.mk", "tile_plan.tcl", "tile_plan.json"],
     "reports": [],
     "steps": []},
    {"name": "floorplan",
     "inputs": ["flow/scripts/tile_pins.tcl", "flow/scripts/scan_replace.tcl", "flow/scripts/tile_pdn.tcl",
                "flow/scripts/tile_bands.tcl"],
     "results": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "2_3_floorplan_tapcell.odb",
                 "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
     "reports": [],
     "steps": ["do-floorplan"]},
    {"name": "global_place",
     "inputs": ["flow/scripts/scan_stitch.tcl", "flow/scripts/scan_procs.tcl", "flow/scripts/place_check.tcl"],
     "results": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb"],
     "reports": [],
     "steps": ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"]},
    {"name": "place",
     "inputs": ["flow/scripts/port_buffers.tcl", "flow/scripts/place_repair.tcl", "flow/scripts/place_report.tcl",
                "flow/scripts/stage_report.tcl", "flow/scripts/tile_summary.tcl", "flow/scripts/tile_picture.tcl"],
     "results": ["3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
     "reports": ["3_tile_summary.rpt", "3_stage_timing.rpt", "3_stage_paths.rpt", "3_tile_picture.txt"],
     "steps": ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"]},
    {"name": "cts",
     "inputs": ["flow/scripts/cts_wires.tcl", "flow/scripts/cts_repair.tcl"],
     "results": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
     "reports": ["4_tile_summary.rpt", "4_stage_timing.rpt", "4_stage_paths.rpt", "4_clock_latency.rpt"],
     "steps": ["do-4_1_cts", "do-4_cts"]},
    {"name": "global_route",
     "inputs": ["flow/scripts/route_report.tcl"],
     "results": ["5_1_grt.odb", "5_1_grt.sdc", "route.guide"],
     "reports": ["5_tile_summary.rpt", "5_stage_timing.rpt", "5_stage_paths.rpt", "5_worst_paths.rpt"],
     "steps": ["do-5_1_grt"]},
    {"name": "route",
     "inputs": [],
     "results": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
     "reports": ["5_route_drc.rpt"],
     "steps": ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"]},
    {"name": "final",
     "inputs": ["flow/scripts/tile_final_report.tcl", "flow/scripts/band_check.tcl"],
     "results": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "6_final.odb", "6_final.def", "6_final.v",
                 "6_final.spef", "6_final.gds"],
     "reports": ["6_tile_summary.rpt", "6_stage_timing.rpt", "6_stage_paths.rpt", "6_worst_paths.rpt",
                 "6_clock_latency.rpt"],
     "steps": ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc", "do-6_report", "do-gds"]},
]


class Flow:
    def __init__(self, build_dir, variant, cores, settings):
        self.build_dir = Path(build_dir).resolve()
        self.variant = variant
        self.cores = cores
        self.settings = settings
        self.results = self.build_dir / "results" / "asap7" / "vru_tile" / variant
        self.reports = self.build_dir / "reports" / "asap7" / "vru_tile" / variant
        self.plan = self.build_dir / "plan" / variant
        self.hashes = self.build_dir / "hashes" / variant

    def outputs(self, stage):
        """Files that the stage writes."""
        folder = self.plan if stage["name"] == "plan" else self.results
        return [folder / name for name in stage["results"]] + [self.reports / name for name in stage["reports"]]

    def stage_hash(self, stage, previous):
        """Hash the previous stage's hash, the stage's inputs and the settings."""
        digest = hashlib.sha256(previous.encode())
        if stage["name"] == "synth":
            digest.update(" ".join(self.settings).encode())
        for pattern in stage["inputs"]:
            paths = sorted(PROJECT_DIR.glob(pattern))
            if not paths:
                sys.exit(f"tile_flow: {pattern} is missing")
            for path in paths:
                digest.update(str(path.relative_to(PROJECT_DIR)).encode())
                digest.update(path.read_bytes())
        return digest.hexdigest()

    def orfs(self, steps, dont_use):
        command = ["make", "--no-print-directory", "-C", os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   f"DESIGN_CONFIG={CONFIG}", f"WORK_HOME={self.build_dir}", f"FLOW_VARIANT={self.variant}",
                   f"NUM_CORES={self.cores}", f"DONT_USE_CELLS={dont_use}", *self.settings, *steps]
        print(f"tile_flow: make {' '.join(steps)}", flush=True)
        # Keep the calling make's variables out of ORFS's make: every setting
        # that ORFS sees is on this command line, and in the hash
        environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        environment["TMPDIR"] = "/tmp"
        if subprocess.run(command, env=environment).returncode:
            sys.exit(f"tile_flow: make {' '.join(steps)} failed")

    def write_plan(self):
        liberty = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
        command = [sys.executable, str(FLOW_DIR / "floorplan.py"),
                   "--synth-stat", str(self.reports / "synth_stat.txt"),
                   "--liberty", str(liberty / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"),
                   str(liberty / "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"),
                   "--out", str(self.plan)]
        if subprocess.run(command).returncode:
            sys.exit("tile_flow: floorplan.py failed")

    def run(self, last):
        """Bring every stage up to the named one up to date."""
        previous = ""
        hashes = []
        for stage in STAGES:
            previous = self.stage_hash(stage, previous)
            hashes.append(previous)

        # Find the first stage whose hash or results differ, and remove its
        # results and those of every later stage
        first_stale = len(STAGES)
        for index, stage in enumerate(STAGES):
            record = self.hashes / stage["name"]
            done = all(path.exists() for path in self.outputs(stage))
            if not done or not record.exists() or record.read_text() != hashes[index]:
                first_stale = index
                break
        for stage in STAGES[first_stale:]:
            for path in self.outputs(stage):
                path.unlink(missing_ok=True)
            (self.hashes / stage["name"]).unlink(missing_ok=True)

        # Run the stale stages in order
        for index, stage in enumerate(STAGES):
            name = stage["name"]
            if index < first_stale:
                print(f"tile_flow: {name} is up to date", flush=True)
            else:
                print(f"tile_flow: {name} runs", flush=True)
                start = time.time()
                if stage["steps"]:
                    self.orfs(stage["steps"], SYNTH_DONT_USE_CELLS if name == "synth" else DONT_USE_CELLS)
                else:
                    self.write_plan()
                self.hashes.mkdir(parents=True, exist_ok=True)
                (self.hashes / name).write_text(hashes[index])
                print(f"tile_flow: {name} took {time.time() - start:.0f} s", flush=True)
            if name == last:
                return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=[stage["name"] for stage in STAGES], help="last stage to bring up to date")
    parser.add_argument("--build", default=str(PROJECT_DIR / "build" / "vru_tile"), help="ORFS work folder")
    parser.add_argument("--variant", default="base", help="ORFS flow variant")
    parser.add_argument("--cores", type=int, default=8, help="threads for OpenROAD")
    parser.add_argument("settings", nargs="*", help="extra NAME=VALUE settings for ORFS")
    arguments = parser.parse_args()
    Flow(arguments.build, arguments.variant, arguments.cores, arguments.settings).run(arguments.stage)


if __name__ == "__main__":
    main()
