#!/usr/bin/env python3
"""Writes the equivalence job of a netlist against the RTL reference of the same folder: scan held
off, the clocks named, the synthesis stages as hints. Usage: equiv_job.py FINDINGS TOP
CLOCK[,CLOCK..] LIB.. With several clocks the guard against pulses is off, so glitches and crossings
stay unchecked."""
import sys

findings, top, clocks, libs = sys.argv[1], sys.argv[2], sys.argv[3].split(","), sys.argv[4:]

# Where the reference's findings name values that the RTL leaves open, an x of the RTL may take any
# value in the netlist; elsewhere the netlist has to agree whatever the x holds
open_kinds = {"x", "undriven", "full_case", "parallel_case"}
with open(findings) as lines:
    kinds = {line.split(" ", 1)[0] for line in lines if line.strip()}
golden_x = "dont_care" if kinds & open_kinds else "free"

quoted = ", ".join(f"'{lib}'" for lib in libs)
clock_list = ", ".join(f"'{clock}'" for clock in clocks)
control = "\ncontrol_rule: off" if len(clocks) > 1 else ""
print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{clock_list}]{control}
hints: ['in/stages']
constants: {{scan_en: 0, scan_mode: 0}}
ignored_cells: ['TAPCELL*', 'FILLER*']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log""")
