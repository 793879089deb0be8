#!/usr/bin/env python3
# usage: patch_netlist.py NEW_NETLIST BASE_NETLIST REGISTERS OUTPUT [--instances LIST MODULE_DIR] LIBERTY...
# Register names are matched without the synthesis suffix after the '$', since a register that gained a
# term can change its kind. A register of the new netlist that the base lacks is changed. A module
# netlist is built whole under the instance name, its ports left to the ECO stage's port map.
import re
import sys


def read_liberty_outputs(path):
    outputs = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                outputs[cell] = set()
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin and found.group(1) == 'output':
                outputs[cell].add(pin)
    return outputs


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_netlist(path):
    """Returns the ports and the instances as {name: (cell, {pin: net})}."""
    text = open(path).read()
    module = text[text.index('module'):]
    ports = set()
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', module, re.M):
        for name in names.split(','):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f'{name}[{bit}]')
            else:
                ports.add(name)
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for cell, name, body in pattern.findall(module):
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', body):
            pins[pin] = unescape(net) if net.strip() else None
        instances[unescape(name)] = (cell, pins)
    return ports, instances


def matches(name, pattern):
    # brackets are bit indices here, not character classes
    return re.fullmatch('.*'.join(map(re.escape, pattern.split('*'))), name) is not None


def register_name(instance):
    return instance.split('$')[0]


def main():
    new_path, base_path, registers_path, output_path = sys.argv[1:5]
    arguments = sys.argv[5:]
    modules = []
    if arguments and arguments[0] == '--instances':
        for line in open(arguments[1]):
            words = line.split('#')[0].split()
            if words:
                modules.append((f'{arguments[2]}/{words[1]}.v', words[0]))
        arguments = arguments[3:]
    outputs = {}
    for liberty_path in arguments:
        outputs.update(read_liberty_outputs(liberty_path))
    patterns = [line.split('#')[0].strip() for line in open(registers_path)]
    patterns = [pattern for pattern in patterns if pattern]
    ports, new = read_netlist(new_path)
    _, base = read_netlist(base_path)
    base_registers = {register_name(name): name for name in base}

    def is_sequential(cell):
        return not cell.startswith('sg13g2_') or 'Q' in outputs[cell]

    # driver of every net of the new netlist
    driver = {}
    for name, (cell, pins) in new.items():
        if cell not in outputs:
            sys.exit(f'patch_netlist: no Liberty for {cell}')
        for pin, net in pins.items():
            if net is not None and pin in outputs[cell]:
                driver[net] = (name, pin)

    changed = []
    for name, (cell, pins) in new.items():
        if not is_sequential(cell):
            continue
        register = register_name(name)
        if register not in base_registers:
            changed.append((name, True))
        elif any(matches(register, pattern) for pattern in patterns):
            changed.append((name, False))
    if not changed:
        sys.exit('patch_netlist: no changed register')
    for pattern in patterns:
        if not any(matches(register_name(name), pattern) for name, _ in changed):
            sys.exit(f'patch_netlist: no register matches {pattern}')

    # cones, each cell once
    cone = {}
    ends = {}
    stack = [new[name][1]['D'] for name, _ in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        # an output port's net is its register's output
        if net in ports and net not in driver:
            ends[net] = ('port_net', net)
            continue
        if re.fullmatch(r"1'b[01]", net or ''):
            sys.exit(f'patch_netlist: constant {net} in a cone')
        if net not in driver:
            sys.exit(f'patch_netlist: no driver of {net}')
        name, pin = driver[net]
        cell, pins = new[name]
        if not is_sequential(cell):
            cone[name] = (cell, pins)
            for input_pin, input_net in pins.items():
                if input_pin not in outputs[cell] and input_net is not None:
                    stack.append(input_net)
            continue
        register = register_name(name)
        if is_sequential(cell) and register not in base_registers:
            ends[net] = ('new_register_output', name, pin)
        else:
            base_name = base_registers.get(register, name)
            if base_name not in base:
                sys.exit(f'patch_netlist: {name} is not in the base netlist')
            ends[net] = ('output_net', base_name, pin)

    def tcl(name):
        return '{' + name + '}'

    nets = {}
    with open(output_path, 'w') as out:
        out.write('# generated by flow/bullace_mrx_eco1/patch_netlist.py from the synthesis of the patched RTL\n')
        out.write(f'# {len(changed)} registers, {len(cone)} cone cells, {len(ends)} cone inputs\n\n')
        for index, net in enumerate(sorted(n for n in seen if n not in ends)):
            nets[net] = f'eco1_net_{index}'
            out.write(f'make_net {nets[net]}\n')
        out.write('\n')
        for name, new_register in sorted(changed):
            if new_register:
                cell, pins = new[name]
                out.write(f'new_register {tcl(name)} {cell}\n')
        out.write('\n')
        for index, name in enumerate(sorted(cone)):
            cell, pins = cone[name]
            instance = f'eco1_cell_{index}'
            out.write(f'make_instance {instance} {cell}  ;# {name}\n')
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                if net in nets:
                    out.write(f'connect_pin {nets[net]} {instance}/{pin}\n')
                elif net in ends:
                    kind = ends[net]
                    if kind[0] == 'port_net':
                        out.write(f'connect_pin [port_net {tcl(kind[1])}] {instance}/{pin}\n')
                    elif kind[0] == 'new_register_output':
                        out.write(f'connect_pin [output_net {tcl(kind[1])} {kind[2]}] {instance}/{pin}\n')
                    else:
                        out.write(f'connect_pin [output_net {tcl(kind[1])} {kind[2]}] {instance}/{pin}\n')
        out.write('\n')
        for module_path, instance in modules:
            write_module(out, module_path, instance, outputs)
        out.write('\n')
        for name, new_register in sorted(changed):
            data = new[name][1]['D']
            target = name if new_register else base_registers[register_name(name)]
            if data in nets:
                out.write(f'take_data_pin {tcl(target)} {nets[data]}\n')
            elif ends[data][0] == 'port_net':
                out.write(f'take_data_pin {tcl(target)} [port_net {tcl(ends[data][1])}]\n')
            else:
                out.write(f'take_data_pin {tcl(target)} [output_net {tcl(ends[data][1])} {ends[data][2]}]\n')


def write_module(out, path, instance, outputs):
    ports, cells = read_netlist(path)
    text = open(path).read()
    directions = {}
    for direction, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f'{name}[{bit}]'] = direction
            else:
                directions[name] = direction
    out.write(f'# module {path.split("/")[-1]} as {instance}, {len(cells)} cells\n')
    nets = {}
    for name, (cell, pins) in sorted(cells.items()):
        for pin, net in pins.items():
            if net is not None and net not in directions and net not in nets:
                nets[net] = f'{instance}_net_{len(nets)}'
                out.write(f'make_net {nets[net]}\n')
    for index, (name, (cell, pins)) in enumerate(sorted(cells.items())):
        if cell not in outputs:
            sys.exit(f'patch_netlist: no Liberty for {cell} in {path}')
        cell_name = f'{instance}_cell_{index}'
        out.write(f'make_instance {cell_name} {cell}\n')
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if net in nets:
                out.write(f'connect_pin {nets[net]} {cell_name}/{pin}\n')
            elif re.fullmatch(r"1'b[01]", net):
                sys.exit(f'patch_netlist: constant {net} in {path}')
            elif directions[net] == 'input':
                out.write(f'connect_pin [module_input {instance} {{{net}}}] {cell_name}/{pin}\n')
            else:
                out.write(f'connect_pin [module_output {instance} {{{net}}}] {cell_name}/{pin}\n')


if __name__ == '__main__':
    main()
