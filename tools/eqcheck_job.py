#!/usr/bin/env python3
"""Ulva-TKA equivalence job."""

import argparse
import pathlib
import re
import shutil


def without_scan_outputs(text):
    """Turn the scan outputs into an inner wire, since the reference lacks them."""
    head, body = text.split(");", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    head = re.sub(r"\bscan_out\s*,", "", head)
    body = re.sub(r"\boutput\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    return head + ");" + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", help="stages of the netlist's synthesis; none for two netlists")
    parser.add_argument("--golden-netlist", help="a synthesized netlist as the golden, in place of the RTL reference")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--budget", default="1500")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    print(f"eqcheck job: netlist {args.netlist} without scan_out")
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(without_scan_outputs(netlist))
    golden = "in/reference.v"
    coarse = "true"
    hints = ""
    if args.golden_netlist:
        print(f"eqcheck job: golden {args.golden_netlist} without scan_out")
        golden_text = pathlib.Path(args.golden_netlist).read_text()
        (inputs / "golden.v").write_text(without_scan_outputs(golden_text))
        golden = "in/golden.v"
        coarse = "false"
    if args.hints:
        shutil.copytree(args.hints, inputs / "hints", dirs_exist_ok=True)
        hints = "hints: ['in/hints']\n"

    libraries = ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in args.libraries)
    job = f"""input_paths:
  - ['{golden}', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'ulva_tka'
verilog_design2_top: 'ulva_tka'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: {coarse}
clock: ['clk', 'pclk']
control_rule: off
constants: {{scan_en: 0}}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
{hints}threads: {args.threads}
budget_wall_s: {args.budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    (folder / "job.yaml").write_text(job)
    print(f"eqcheck job: {folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
