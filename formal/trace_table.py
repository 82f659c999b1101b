#!/usr/bin/env python3
"""Condense a rumur counterexample into one line per rule fired."""
import re
import sys

RULE = re.compile(r'^Rule "([^"]*)"(.*) fired\.$')
FIELD = re.compile(r'^([A-Za-z_][\w\[\]\.]*):(.*)$')


def operation(state, stage, bank):
    key = f'{stage}[{bank}]'
    if state.get(f'{key}.valid') != 'true':
        return '-'
    source = {'0': 'L0', '1': 'L1', '2': 'scan'}.get(state.get(f'{key}.source'), '?')
    return (f"{source} r{state.get(f'{key}.row')} c{state.get(f'{key}.col')}"
            f" p{state.get(f'{key}.pass')}")


def cycle_line(state, parameters):
    choices = dict(re.findall(r'(choice\d): (\d+)', parameters))
    lanes = []
    for lane in '01':
        choice = int(choices.get(f'choice{lane}', '0'))
        if choice == 0:
            lanes.append('-')
        elif state.get(f'track[{lane}].step') == '1' or choice > 1:
            lanes.append(f'new segment start r{(choice - 1) // 2} c{(choice - 1) % 2}')
        else:
            lanes.append('send')
    issued = '  '.join(f'b{bank}: {operation(state, "add_stage", bank)}' for bank in '01')
    scan = '-'
    if state.get('scan_active') == 'true':
        scan = f"row {state.get('scan_first')}+{state.get('scan_done')} col {state.get('scan_col')}"
    return (f"L0 {lanes[0]:<26} L1 {lanes[1]:<26} issued {issued:<40}"
            f" scan {scan}  pass {state.get('scan_pass')}")


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: trace_table.py VERIFIER_LOG')
    state = {}
    in_trace = False
    count = 0
    error = None
    lines = open(sys.argv[1]).read().splitlines()
    for line in lines:
        if 'liveness property' in line and 'violated' in line:
            print('error:', line.strip(), '(no step trace)')
            return
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith('The following is the error trace'):
            in_trace = True
            error = lines[index + 2].strip()
            continue
        if not in_trace:
            continue
        if text.startswith('End of the error trace'):
            break
        match = RULE.match(text)
        if match:
            if count:
                print(pending)
            count += 1
            pending_rule = match
            pending = None
            changed = False
            continue
        match = FIELD.match(text)
        if match:
            state[match.group(1)] = match.group(2)
            changed = True
            continue
        # a step that stops on an error leaves the state unchanged
        if text.startswith('----------') and count and changed:
            name, parameters = pending_rule.group(1), pending_rule.group(2)
            if name == 'cycle':
                pending = f'{count:3d} {cycle_line(state, parameters)}'
            else:
                pending = f'{count:3d} {name}{parameters}'
    if count:
        if pending is None:
            name, parameters = pending_rule.group(1), pending_rule.group(2)
            pending = f'{count:3d} {name}{parameters}'
        print(pending + '  <- error in this step')
    if error is None:
        sys.exit('no counterexample in ' + sys.argv[1])
    print('error:', error)


if __name__ == '__main__':
    main()
