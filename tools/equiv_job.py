#!/usr/bin/env python3
"""Writes the equivalence job of a netlist against the RTL reference of the same folder: scan held
off, the clocks named, the synthesis stages as hints. Usage: equiv_job.py TOP CLOCK[,CLOCK..] LIB..
With several clocks the guard against pulses is off, so glitches and crossings stay unchecked."""
import sys

top, clocks, libs = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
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
golden_x: free
coarse_cells: true
clock: [{clock_list}]{control}
hints: ['in/stages']
constants: {{scan_en: 0, scan_mode: 0}}
ignored_cells: ['TAPCELL*', 'FILLER*']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log""")
