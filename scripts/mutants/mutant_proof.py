#!/usr/bin/env python3
"""Induction over one step of the top: a mutant of sign-off's draw keeps the outputs of the design."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)

# Modules taken out of the top. Their outputs become inputs that the design and the mutant share,
# and their inputs are compared like outputs, so the cut only widens what the proof covers. None
# holds a register of the ring, and with them out every register left is on clk.
CUT_MODULES = ['dr_kalman_engine', 'dr_regs', 'dr_axi_slave', 'dr_tap', 'dr_mbist', 'dr_reset_sync',
               'dr_clock_gate']

NAME = r'(\\\S+ |[A-Za-z_][\w$]*)'


def run(command, log):
    with open(log, 'w') as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def cut_netlist(out):
    """The top flattened by Yosys, with its memories as registers and the cut modules as ports."""
    netlist = os.path.join(out, 'top_cut.v')
    design = json.load(open(os.path.join(ROOT, 'designs/top.json')))
    blackboxes = ' '.join(f'--blackboxed-module {module}' for module in CUT_MODULES)
    script = os.path.join(out, 'top_cut.ys')
    with open(script, 'w') as lines:
        lines.write(f"""read_verilog -sv -lib {HERE}/boxes.v
read_slang --top {design['top']} --single-unit --ignore-assertions {blackboxes} -Irtl {' '.join(design['files'])}
hierarchy -top {design['top']}
proc
flatten
memory -nomap
memory_map
opt_clean
bwmuxmap
expose -evert t:dr_* t:fakeram*
opt_clean
write_verilog -noattr {netlist}
""")
    if run(['yosys', '-q', script], os.path.join(out, 'top_cut.log')) != 0:
        sys.exit(f'PROOF FAIL: Yosys stopped on the top, see {out}/top_cut.log')
    text = open(netlist).read()
    clocks = set(re.findall(r'always @\(([^)]*)\)', text))
    if clocks != {'posedge clk'}:
        sys.exit(f'PROOF FAIL: registers on {sorted(clocks)}, the proof takes clk alone')
    return text


def replace_once(text, pattern, make):
    """Edits the one line that the pattern matches, and stops if there is not exactly one."""
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        sys.exit(f'PROOF FAIL: {len(found)} lines match {pattern!r}')
    match = found[0]
    return text[:match.start()] + make(match) + text[match.end():]


# Mutations, each the change of one of sign-off's mutants in the flattened top

def rotate_kind_high(text):
    # top 27: u_tile_3.g_cell[2] reads bit 1 of the kind as 1 in its rotate decode
    return replace_once(
        text, r"^  assign (_\d+_) = \\u_tile_3\.g_cell\[1\]\.u_cell\.out_kind  == 2'h2;$",
        lambda m: f"  assign {m[1]} = {{ 1'h1, \\u_tile_3.g_cell[1].u_cell.out_kind [0] }} == 2'h2;")


def east_turn_last_inverted(text):
    # top 22, caught by the bench: bit 0 of the east turn's flags inverted past its reset
    target = re.search(r'^    \\u_east_turn\.out_flags  <= (_\d+_);$', text, re.M)[1]
    return replace_once(
        text, rf"^  assign {target} = (\\u_reset_sync\.rst_n_out ) \? (_\d+_) : (3'h6);$",
        lambda m: f"  assign {target} = {m[1]}? ({m[2]} ^ 3'h1) : {m[3]};")


def advance_reset_lost(text):
    # top 101: the advance register of u_tile_2.g_cell[2] loses its reset
    target = re.search(r'^    \\u_tile_2\.g_cell\[2\]\.u_cell\.advance  <= (_\d+_);$', text, re.M)[1]
    return replace_once(
        text, rf"^  assign {target} = \\u_tile_2\.reset_n  \? (\\u_chain_control\.ctrl_advance ) : 1'h0;$",
        lambda m: f"  assign {target} = {m[1]};")


def ring_slots():
    """Valid flag and kind of every token register on the ring, as register name and bit range."""
    slots = [(r'\u_chain_head.head_valid ', r'\u_chain_head.head_flags ', '[2:1]'),
             (r'\u_chain_head.tail_valid ', r'\u_chain_head.tail_flags ', '[2:1]'),
             (r'\u_chain_head.turn_valid ', r'\u_chain_head.turn_flags ', '[2:1]'),
             (r'\u_east_turn.out_valid ', r'\u_east_turn.out_flags ', '[2:1]')]
    for tile in range(8):
        slots.append((rf'\u_tile_{tile}.in_valid ', rf'\u_tile_{tile}.in_kind ', ''))
        for cell in range(6):
            prefix = rf'\u_tile_{tile}.g_cell[{cell}].u_cell.'
            slots.append((prefix + 'token_out_valid ', prefix + 'out_kind ', ''))
    return slots


def no_valid_kind_zero(state):
    """No valid token of kind 0 on the ring: KIND_LOAD, KIND_ROTATE and KIND_DRAIN are 1 to 3."""
    return ' & '.join(f"!({state(valid)} && ({state(kind)} {bits} == 2'h0))" for valid, kind, bits in ring_slots())


# Registers that may differ between the design and the mutant, and the design-side condition under
# which they must agree: a token's payload while it is valid or a marker, a cell's stored track while
# it counts, the survivor tap while it pushes
PAYLOAD_FIELDS = 'turned|parity|index|original|kept|hit_ids|residuals'
STORED_FIELDS = 'parity|index|original|kept|fit|hit_ids|residuals'


def reg(name):
    return '\\' + name + ' '


def held_when(name, value):
    """The condition under which register name must agree, or None where it must always agree."""
    match = re.fullmatch(rf'\\(u_tile_\d\.g_cell\[\d\]\.u_cell\.)out_({PAYLOAD_FIELDS}) ', name)
    if match:
        cell = match[1]
        return '(' + value(reg(cell + 'token_out_valid')) + ' || ' + value(reg(cell + 'out_last')) + ')'
    match = re.fullmatch(rf'\\(u_tile_\d\.g_cell\[\d\]\.u_cell\.)({STORED_FIELDS}) ', name)
    if match:
        cell = match[1]
        flags = [value(reg(cell + flag)) for flag in ('occupied', 'request', 'waiting', 'final_mask')]
        return '(' + ' || '.join(flags) + ')'
    match = re.fullmatch(r'\\(u_tile_\d\.)in_payload ', name)
    if match:
        return '(' + value(reg(match[1] + 'in_valid')) + ' || ' + value(reg(match[1] + 'in_last')) + ')'
    match = re.fullmatch(r'\\u_chain_head\.(head|tail|turn)_payload ', name)
    if match:
        slot = 'u_chain_head.' + match[1]
        return '(' + value(reg(slot + '_valid')) + ' || ' + value(reg(slot + '_flags')) + '[0])'
    if name == reg('u_east_turn.out_payload'):
        return '(' + value(reg('u_east_turn.out_valid')) + ' || ' + value(reg('u_east_turn.out_flags')) + '[0])'
    if re.fullmatch(r'\\u_surv_out\.tap_(parity|index|kept|residuals) ', name):
        return value(reg('u_surv_out.tap_push'))
    if name == reg('u_tile_2.g_cell[2].u_cell.advance'):
        return value(reg('u_tile_2.reset_n'))
    return None


def reset_relation(widths):
    """The relation of top mutant 101 between the design's state and the mutant's, and the design's
    own facts that it needs, as (label, expression) pairs. ghost is the core reset two edges back: a
    reset that the pin starts holds the core reset low for two edges, so the chain control's
    ctrl_advance is low whenever the core reset was low two edges back."""
    def relation(design, mutant, ghost):
        pairs = []
        for name in widths:
            condition = held_when(name, design)
            same = '(' + design(name) + ' == ' + mutant(name) + ')'
            pairs.append((name.strip(), same if condition is None else '(!' + condition + ' || ' + same + ')'))
        for tile in range(8):
            pairs.append((f'reset copy {tile}', '(' + design(reg(f'u_tile_{tile}.reset_n')) + ' == '
                          + design(reg('u_chain_control.reset_n')) + ')'))
        pairs.append(('advance after reset', '(' + ghost + ' || !' + design(reg('u_chain_control.ctrl_advance')) + ')'))
        for tile in range(8):
            for cell in range(6):
                prefix = f'u_tile_{tile}.g_cell[{cell}].u_cell.'
                for flag in ('final_mask', 'request', 'waiting'):
                    pairs.append((f'{flag} in a free cell {tile}',
                                  '(!' + design(reg(prefix + flag)) + ' || ' + design(reg(prefix + 'occupied')) + ')'))
        return pairs
    return relation


def relation_wrapper(text, widths, relation):
    """Both steps on the same inputs, each from its own state: bad_outputs when an output differs
    and bad_relation when the relation fails after the step, both from states in the relation."""
    ports = [(match[1], int(match[2] or 0) + 1, match[4])
             for match in re.finditer(rf'^  (input|output) (?:\[(\d+):(\d+)\] )?{NAME};$', text, re.M)]
    inputs = [(name, width) for direction, width, name in ports if direction == 'input' and name not in widths]
    outputs = [(name, width) for direction, width, name in ports
               if direction == 'output' and not name.endswith('@next ')]

    def side(prefix, name):
        return '\\' + prefix + '.' + name.strip().lstrip('\\') + ' '

    core = reg('u_reset_sync.rst_n_out')
    state_ports = [side(prefix, name) for prefix in ('design', 'mutant') for name in widths]
    lines = ['module step(bad_outputs, bad_relation, ghost, ' + ', '.join(name for name, _ in inputs) + ', '
             + ', '.join(state_ports) + ');',
             '  output bad_outputs, bad_relation;', '  input ghost;']
    lines += [f'  input [{width - 1}:0] {name};' for name, width in inputs]
    for prefix in ('design', 'mutant'):
        lines += [f'  input [{width - 1}:0] {side(prefix, name)};' for name, width in widths.items()]
        lines += [f'  wire [{width - 1}:0] {side(prefix, next_name(name))};' for name, width in widths.items()]
        lines += [f'  wire [{width - 1}:0] {side(prefix + ".out", name)};' for name, width in outputs]
        connections = [f'.{name}({name})' for name, _ in inputs]
        connections += [f'.{name}({side(prefix, name)})' for name in widths]
        connections += [f'.{next_name(name)}({side(prefix, next_name(name))})' for name in widths]
        connections += [f'.{name}({side(prefix + ".out", name)})' for name, _ in outputs]
        lines.append(f'  {prefix}_step u_{prefix} (' + ', '.join(connections) + ');')

    def state(prefix):
        return lambda name: side(prefix, name)

    def following(prefix):
        return lambda name: side(prefix, next_name(name))

    before = relation(state('design'), state('mutant'), 'ghost')
    after = relation(following('design'), following('mutant'), side('design', reg('u_chain_control.reset_n')))
    control_reset = side('design', reg('u_chain_control.reset_n'))
    lines.append('  wire before = ' + ' & '.join(expression for _, expression in before) + ';')
    lines.append(f'  wire pulse = !(ghost && !{control_reset} && {core});')
    lines.append('  wire same = ' + ' & '.join('(' + side('design.out', name) + ' == ' + side('mutant.out', name) + ')'
                                              for name, _ in outputs) + ';')
    lines.append('  assign bad_outputs = before & pulse & !same;')
    lines.append('  assign bad_relation = before & pulse & !(' + ' & '.join(e for _, e in after) + ');')

    # the relation by block, for the diagnosis of a failed step
    groups = {}
    for label, expression in after:
        groups.setdefault('.'.join(label.split('.')[:2]), []).append(expression)
    for index, expressions in enumerate(groups.values()):
        lines.append(f'  output \\group.{index} ;')
        lines.append(f'  assign \\group.{index}  = before & pulse & !(' + ' & '.join(expressions) + ');')
    lines[0] = lines[0].replace('bad_relation, ', 'bad_relation, ' + ''.join(f'\\group.{index} , '
                                                                            for index in range(len(groups))), 1)
    lines.append('endmodule')
    return '\n'.join(lines) + '\n', list(groups)


MUTANTS = {
    'top27': dict(mutate=rotate_kind_high, invariant=no_valid_kind_zero),
    'top22': dict(mutate=east_turn_last_inverted, invariant=no_valid_kind_zero),
    'top101': dict(mutate=advance_reset_lost, relation=reset_relation),
}


def next_name(name):
    return '\\' + name.strip().lstrip('\\') + '@next '


def evert(text, module):
    """The netlist as one step: every register becomes an input and its next value an output."""
    widths = {}
    for match in re.finditer(rf'^  reg (?:\[(\d+):0\] )?{NAME};$', text, re.M):
        widths[match[2]] = int(match[1] or 0) + 1
    loads = {name: [] for name in widths}
    for match in re.finditer(rf'^  always @\(posedge clk\)\n    {NAME}(\[\d+(?::\d+)?\])? ?<= (.*);\n', text, re.M):
        loads[match[1]].append((match[2], match[3]))
    text = re.sub(r'^  always @\(posedge clk\)\n    .*<= .*;\n', '', text, flags=re.M)
    if 'always' in text:
        sys.exit('PROOF FAIL: a register is loaded in a form that the step does not read')
    text = re.sub(rf'^  reg ((?:\[\d+:0\] )?){NAME};$', r'  input \1\2;', text, flags=re.M)

    lines = []
    for name, width in widths.items():
        covered = set()
        lines.append(f'  output [{width - 1}:0] {next_name(name)};')
        for bits, value in loads[name]:
            if bits:
                high, _, low = bits[1:-1].partition(':')
                covered.update(range(int(low or high), int(high) + 1))
            else:
                covered.update(range(width))
            lines.append(f'  assign {next_name(name)}{bits or ""} = {value};')
        if covered != set(range(width)):
            sys.exit(f'PROOF FAIL: {name.strip()} has bits that no clocked line loads')
    ports = ', '.join(list(widths) + [next_name(name) for name in widths])
    text = text.replace('module dr_top(', f'module {module}({ports}, ', 1)
    return text.replace('\nendmodule', '\n' + '\n'.join(lines) + '\nendmodule', 1), widths


def step_wrapper(text, invariant):
    """Both steps side by side on the same state and inputs: bad_equal when a next state or an
    output differs, bad_invariant when the invariant does not hold after the step."""
    ports = [(match[1], int(match[2] or 0) + 1, match[4])
             for match in re.finditer(rf'^  (input|output) (?:\[(\d+):(\d+)\] )?{NAME};$', text, re.M)]
    inputs = [(name, width) for direction, width, name in ports if direction == 'input']
    outputs = [(name, width) for direction, width, name in ports if direction == 'output']

    def side(prefix, name):
        return '\\' + prefix + '.' + name.strip().lstrip('\\') + ' '

    lines = ['module step(bad_equal, bad_invariant, ' + ', '.join(name for name, _ in inputs) + ');',
             '  output bad_equal, bad_invariant;']
    lines += [f'  input [{width - 1}:0] {name};' for name, width in inputs]
    for prefix in ('design', 'mutant'):
        lines += [f'  wire [{width - 1}:0] {side(prefix, name)};' for name, width in outputs]
        connections = [f'.{name}({name})' for name, _ in inputs]
        connections += [f'.{name}({side(prefix, name)})' for name, _ in outputs]
        lines.append(f'  {prefix}_step u_{prefix} (' + ', '.join(connections) + ');')
    lines.append('  wire before = ' + invariant(lambda name: name) + ';')
    lines.append('  wire after = ' + invariant(lambda name: side('design', next_name(name))) + ';')
    lines.append('  wire same = ' + ' & '.join(f'({side("design", name)} == {side("mutant", name)})'
                                              for name, _ in outputs) + ';')
    lines += ['  assign bad_equal = before & !same;', '  assign bad_invariant = before & !after;', 'endmodule']
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('mutant', choices=sorted(MUTANTS))
    parser.add_argument('--out', default='build/mutants/proof')
    args = parser.parse_args()
    spec = MUTANTS[args.mutant]
    out = os.path.join(ROOT, args.out, args.mutant)
    os.makedirs(out, exist_ok=True)

    design = cut_netlist(out)
    mutant = spec['mutate'](design)
    design_step, widths = evert(design, 'design_step')
    mutant_step, mutant_widths = evert(mutant, 'mutant_step')
    assert widths == mutant_widths
    if 'relation' in spec:
        wrapper, groups = relation_wrapper(design_step, widths, spec['relation'](widths))
        checks = ['bad_outputs', 'bad_relation'] + [f'relation of {group}' for group in groups]
        names = checks[:2] + [f'group.{index}' for index in range(len(groups))]
    else:
        wrapper = step_wrapper(design_step, spec['invariant'])
        checks = ['bad_equal', 'bad_invariant']
        names = checks[:]
    for name, text in (('design_step.v', design_step), ('mutant_step.v', mutant_step), ('step.v', wrapper)):
        open(os.path.join(out, name), 'w').write(text)

    # one step as an AIG; undriven nets (a read past the input store's last entry) are 0 on both sides
    script = os.path.join(out, 'step.ys')
    with open(script, 'w') as lines:
        lines.write(f"""read_verilog -sv {out}/design_step.v {out}/mutant_step.v {out}/step.v
hierarchy -top step
proc
flatten
setundef -undriven -zero
opt_clean
techmap
opt -fast
aigmap
setundef -zero
opt_clean
write_aiger -map {out}/step.map {out}/step.aig
""")
    if run(['yosys', '-q', script], os.path.join(out, 'step.log')) != 0:
        sys.exit(f'PROOF FAIL: Yosys stopped on the step, see {out}/step.log')

    # each output may never be 1: UNSATISFIABLE proves it, SATISFIABLE refutes it
    positions = {}
    for line in open(os.path.join(out, 'step.map')):
        kind, position, _, name = line.split()
        if kind == 'output':
            positions[name] = int(position)
    verdicts = {}
    for index, output in enumerate(checks):
        log = os.path.join(out, f'check{index}.log')
        if names[index] not in positions:
            print(f'{args.mutant}: {output} has no output in the AIG')
            verdicts[output] = 'undecided'
            continue
        cone = positions[names[index]]
        run(['yosys-abc', '-c', f'read_aiger {out}/step.aig; strash; cone -O {cone}; dsat -v'], log)
        text = open(log).read()
        verdicts[output] = ('held' if 'UNSATISFIABLE' in text else
                            'broken' if 'SATISFIABLE' in text else 'undecided')
        if index < 2 or verdicts[output] != 'held':
            print(f'{args.mutant}: {output} {verdicts[output]}')
        if index == 1 and verdicts[output] == 'held':
            break

    if all(verdicts.get(check) == 'held' for check in checks[:2]):
        print(f'PROOF PASS {args.mutant}: the state stays equal to the design\'s after every step')
        return 0
    print(f'PROOF FAIL {args.mutant}')
    return 1


if __name__ == '__main__':
    sys.exit(main())
