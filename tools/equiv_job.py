#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time


def blocks(text, keyword):
    for match in re.finditer(r'\b' + keyword + r'\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():position]
                    break


def logic_pads(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for cell, body in blocks(text, 'cell'):
        if not re.search(r'\bpad_cell\s*:\s*true', body) or re.search(r'\bthree_state\s*:|\bdirection\s*:\s*"?inout\b', body):
            continue
        pins = []
        for pin, pin_body in blocks(body, 'pin'):
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body).group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins.append(f'    pin ({pin}) {{ direction : {direction}; '
                        + (f'function : "{function.group(1)}"; ' if function else '') + '}')
        cells.append('\n'.join([f'  cell ({cell}) {{', '    area : 1;'] + pins + ['  }']))
    return ('library (logic_pads) {\n  delay_model : table_lookup;\n  time_unit : "1ns";\n  voltage_unit : "1V";\n'
            '  current_unit : "1mA";\n  capacitive_load_unit (1, pf);\n' + '\n'.join(cells) + '\n}\n')


def drop_ports(text, top, ports):
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.S)
    if not header:
        sys.exit(f'no module {top} in the netlist')
    names = [name.strip() for name in header.group(1).split(',')]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f'module {top} lacks one of the ports {" ".join(ports)}')
    end = text.index('endmodule', header.end())
    body = text[header.end():end]

    # a dropped output stays as a wire of the top, since its pad still drives it
    for port in ports:
        body, count = re.subn(r'\boutput\s+((?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                              lambda match: f'wire {match.group(1)}{port};', body, count=1)
        if count != 1:
            sys.exit(f'no output declaration of {port} in module {top}')
    return text[:header.start()] + f'module {top} (' + ', '.join(kept) + ');' + body + text[end:]


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def reference_from_rtl(design, libraries, work, args):
    sources = design['files']
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        sys.exit(f'missing sources: {" ".join(missing)}')
    reference = os.path.join(work, 'in', 'reference.v')
    findings = os.path.join(work, 'in', 'findings.txt')
    command = ['gatesyn', 'ref', '--top', design['top'], '--all-boxes', '-o', reference, '--findings', findings,
               '--threads', str(args.threads)]
    for lib in libraries:
        command += ['--lib', os.path.join(work, lib)]
    for port in args.remove_port:
        command += ['--remove-port', port]
    for define in design.get('defines') or []:
        command += ['-D', define]
    with open(os.path.join(work, 'reference.log'), 'w') as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f'reference not written, see {work}/reference.log')
    with open(findings) as handle:
        kinds = {line.split()[0] for line in handle if line.strip() and not line.startswith('#')}
    if 'stop' in kinds:
        sys.exit(f'reference refused, see {findings}')


def netlist_copy(path, name, top, work, args):
    with open(path) as handle:
        netlist = handle.read()
    if args.remove_port:
        netlist = drop_ports(netlist, top, args.remove_port)
    with open(os.path.join(work, 'in', name), 'w') as handle:
        handle.write(netlist)


def main():
    parser = argparse.ArgumentParser(description='prove a netlist equal to the RTL of a design, or to another netlist')
    parser.add_argument('--design', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--golden', help='a netlist to compare against register by register, in place of the RTL')
    parser.add_argument('--work', required=True)
    parser.add_argument('--lib', action='append', default=[])
    parser.add_argument('--pad-lib')
    parser.add_argument('--hints')
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--constant', action='append', default=[])
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--wall', type=int, default=1800)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    top = design['top']
    clocks = [clock['port'] for clock in design['clocks']]

    # the checker refuses paths through a link and inputs in its own folder
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    shutil.rmtree(os.path.join(work, 'in'), ignore_errors=True)
    os.makedirs(os.path.join(work, 'in'))
    for name in ('job.yaml', 'eqcheck.out', 'eqcheck.log', 'report.json', 'difference.vcd', 'reference.log'):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    # The kit marks its pads as pad cells, which the checker takes for boxes, so that held ports would not reach the
    # core. The pads are read as the logic of their function pins instead.
    libraries = [os.path.realpath(lib) for lib in args.lib]
    if args.pad_lib:
        if os.path.realpath(args.pad_lib) not in libraries:
            sys.exit(f'the pad library {args.pad_lib} is not among the libraries')
        libraries.remove(os.path.realpath(args.pad_lib))
        with open(os.path.join(work, 'in', 'pads.lib'), 'w') as handle:
            handle.write(logic_pads(args.pad_lib))
        libraries.append('in/pads.lib')

    # golden and candidate
    if args.golden:
        netlist_copy(args.golden, 'golden.v', top, work, args)
        golden = ['in/golden.v']
        candidate = ['in/netlist.v']
    else:
        reference_from_rtl(design, libraries, work, args)
        golden = ['in/reference.v', 'in/reference.v.boxes']
        candidate = ['in/netlist.v', 'in/reference.v.boxes']
    netlist_copy(args.netlist, 'netlist.v', top, work, args)

    hints = []
    if args.hints:
        if not os.path.isfile(os.path.join(args.hints, 'hints.lec')):
            sys.exit(f'no hints.lec in {args.hints}')
        shutil.copytree(args.hints, os.path.join(work, 'in', 'stages'))
        hints = ['in/stages']

    # job
    lines = [
        'input_paths:',
        f'  - {quoted(golden)}',
        f'  - {quoted(candidate)}',
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f'liberty_files: {quoted(libraries)}',
    ]
    if args.golden:
        lines += ['mode: strict', 'registers: paired']
    else:
        lines += ['mode: replace', 'golden_x: free', 'coarse_cells: true']
    lines += [
        f'clock: {quoted(clocks)}',
        'control_rule: off',
    ]
    if args.constant:
        pairs = [item.split('=') for item in args.constant]
        lines.append('constants: {' + ', '.join(f'{name}: {value}' for name, value in pairs) + '}')
    if hints:
        lines.append(f'hints: {quoted(hints)}')
    lines += [
        f'threads: {args.threads}',
        f'budget_wall_s: {args.wall}',
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    with open(os.path.join(work, 'job.yaml'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    start = time.time()
    with open(os.path.join(work, 'eqcheck.out'), 'w') as log:
        result = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(os.path.join(work, 'eqcheck.out')) as handle:
        verdicts = [line.strip() for line in handle if 'Verdict:' in line]
    print(verdicts[-1] if verdicts else f'no verdict, see {work}/eqcheck.out')
    print(f'{args.netlist}: exit {result.returncode} after {seconds:.0f} s, in {work}')

    # only a proof passes: no answer (2) and a refused input fail as a difference does
    return result.returncode


if __name__ == '__main__':
    sys.exit(main())
