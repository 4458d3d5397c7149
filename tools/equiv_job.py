#!/usr/bin/env python3
"""Writes the equivalence job of a netlist against the RTL reference of the same folder: scan held
off, the clock named, the synthesis stages as hints. Usage: equiv_job.py TOP CLOCK LIB.."""
import sys

top, clock, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
quoted = ", ".join(f"'{lib}'" for lib in libs)
print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['{clock}']
hints: ['in/stages']
constants: {{scan_en: 0, scan_mode: 0}}
ignored_cells: ['TAPCELL*', 'FILLER*']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log""")
