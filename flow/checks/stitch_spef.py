#!/usr/bin/env python3
import argparse
import re
import sys
import time


class StitchError(Exception):
    pass


# spef reading

def read_header(stream, path):
    header = []
    fields = {}
    for line in stream:
        if line.startswith('*NAME_MAP'):
            return header, fields
        header.append(line)
        words = line.split(None, 1)
        if words and words[0].startswith('*'):
            fields[words[0]] = words[1].strip() if len(words) > 1 else ''
    raise StitchError(f'{path}: no *NAME_MAP section')


def read_name_map(stream, path):
    names = {}
    for line in stream:
        if not line.strip():
            continue
        if not line.startswith('*') or line[1:2].isalpha():
            return names, line
        index, name = line.split()
        names[int(index[1:])] = name
    raise StitchError(f'{path}: ends in the name map')


def read_ports(stream, first_line, path):
    ports = []
    line = first_line
    if not line.startswith('*PORTS'):
        return ports, line
    for line in stream:
        if not line.strip():
            continue
        if line.startswith('*') and line[1:2].isalpha():
            return ports, line
        ports.append(line)
    raise StitchError(f'{path}: ends in the port list')


class Net:
    __slots__ = ('name', 'total', 'conn', 'cap', 'res')

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conn = []
        self.cap = []
        self.res = []


def read_nets(stream, first_line, path, keep):
    # Nets for which keep() is false after their *CONN come back with raw
    # lines only, so the partition file is never held whole.
    line = first_line
    lines = iter(stream)
    while line is not None:
        if not line.strip():
            line = next(lines, None)
            continue
        if not line.startswith('*D_NET'):
            raise StitchError(f'{path}: unexpected line {line.strip()!r}')
        words = line.split()
        net = Net(words[1], float(words[2]))
        raw = [line]
        parsed = True
        section = None
        for line in lines:
            raw.append(line)
            if line.startswith('*END'):
                break
            word = line.split(None, 1)[0] if line.strip() else ''
            if word in ('*CONN', '*CAP', '*RES'):
                if section == '*CONN':
                    parsed = keep(net)
                section = word
                continue
            if not word:
                continue
            if section == '*CONN':
                net.conn.append(line)
            elif not parsed:
                continue
            elif section == '*CAP':
                net.cap.append(line.split())
            elif section == '*RES':
                net.res.append(line.split())
            else:
                raise StitchError(f'{path}: {line.strip()!r} outside *CONN, *CAP and *RES')
        else:
            raise StitchError(f'{path}: ends inside {net.name}')
        yield net, raw, parsed
        line = next(lines, None)


def open_spef(path):
    stream = open(path)
    header, fields = read_header(stream, path)
    names, line = read_name_map(stream, path)
    ports, line = read_ports(stream, line, path)
    return stream, header, fields, names, ports, line


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def spef_escape(name):
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', name)


def node_id(node, net_token, delimiter):
    head, sep, tail = node.rpartition(delimiter)
    if sep and head == net_token and tail.isdigit():
        return int(tail)
    return 0


# verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('//') or token.startswith('/*'):
            continue
        if token == ';':
            yield statement
            statement = []
        else:
            statement.append(token)


def module_statements(path, module):
    with open(path) as stream:
        text = stream.read()
    inside = False
    found = False
    for statement in statements(text):
        if not inside:
            if len(statement) > 1 and statement[0] == 'module' and statement[1] == module:
                inside = True
                found = True
            continue
        if statement and statement[0] == 'endmodule':
            break
        yield statement
    if not found:
        raise StitchError(f'{path}: no module {module}')


def declared_ranges(statement_list):
    ranges = {}
    for statement in statement_list:
        if not statement or statement[0] not in ('input', 'output', 'inout', 'wire'):
            continue
        words = statement[1:]
        if words and words[0] in ('wire', 'reg'):
            words = words[1:]
        bounds = None
        if words and words[0] == '[':
            if len(words) < 5 or words[2] != ':' or words[4] != ']':
                raise StitchError(f'cannot read declaration {" ".join(statement)}')
            bounds = (int(words[1]), int(words[3]))
            words = words[5:]
        for word in words:
            if word != ',':
                ranges[plain_name(word)] = bounds
    return ranges


def plain_name(token):
    if token.startswith('\\'):
        return token[1:]
    return token


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]


def expression_bits(tokens, wire_ranges, where):
    # Each bit is (raw name, spef name) or None for a constant.
    bits = []
    position = 0

    def item():
        nonlocal position
        token = tokens[position]
        position += 1
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [None] * width
        if token == '{':
            inner = []
            while True:
                inner.extend(item())
                token = tokens[position]
                position += 1
                if token == '}':
                    return inner
                if token != ',':
                    raise StitchError(f'{where}: cannot read the connection')
        name = plain_name(token)
        base = spef_escape(name)
        if position < len(tokens) and tokens[position] == '[':
            if tokens[position + 2] == ']':
                bit = int(tokens[position + 1])
                position += 3
                return [(f'{name}[{bit}]', f'{base}[{bit}]')]
            if tokens[position + 2] == ':' and tokens[position + 4] == ']':
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
                return [(bit, base + bit[len(name):]) for bit in bit_names(name, (msb, lsb))]
            raise StitchError(f'{where}: cannot read the connection')
        bounds = wire_ranges.get(name)
        return [(bit, base + bit[len(name):]) for bit in bit_names(name, bounds)]

    while position < len(tokens):
        bits.extend(item())
    return bits


def partition_pin_nets(top_netlist, top_module, part_netlist, part_module, instances):
    port_ranges = declared_ranges(module_statements(part_netlist, part_module))
    top_statements = list(module_statements(top_netlist, top_module))
    wire_ranges = declared_ranges(top_statements)
    pins = {}
    seen = set()
    for statement in top_statements:
        if len(statement) < 3 or statement[0] != part_module:
            continue
        instance = plain_name(statement[1])
        if instance not in instances:
            continue
        seen.add(instance)
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ',':
                position += 1
                continue
            if body[position] != '.' or body[position + 2] != '(':
                raise StitchError(f'{top_netlist}: {instance} is not connected by port name')
            port = plain_name(body[position + 1])
            depth = 1
            end = position + 3
            while depth:
                if body[end] == '(':
                    depth += 1
                elif body[end] == ')':
                    depth -= 1
                end += 1
            tokens = body[position + 3:end - 1]
            position = end
            if port not in port_ranges:
                raise StitchError(f'{top_netlist}: {instance} has no port {port}')
            names = bit_names(port, port_ranges[port])
            if not tokens:
                continue
            bits = expression_bits(tokens, wire_ranges, f'{top_netlist}: {instance}.{port}')
            if len(bits) != len(names):
                raise StitchError(f'{top_netlist}: {instance}.{port} has {len(bits)} bits for {len(names)}')
            for name, bit in zip(names, bits):
                if bit is None:
                    raise StitchError(f'{top_netlist}: {instance}.{name} is tied to a constant, which is not handled')
                pins[(instance, name)] = bit
    missing = set(instances) - seen
    if missing:
        raise StitchError(f'{top_netlist}: no {part_module} instance {", ".join(sorted(missing))}')
    return pins


# stitching

def main():
    parser = argparse.ArgumentParser(description='Join the partition parasitics into the top parasitics as one flat SPEF.')
    parser.add_argument('--top-spef', required=True)
    parser.add_argument('--top-netlist', required=True)
    parser.add_argument('--part-spef', required=True)
    parser.add_argument('--part-netlist', required=True)
    parser.add_argument('--instance', action='append', default=[],
                        help='partition instance (default: every instance of the partition in the top SPEF)')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    try:
        stitch(args)
    except StitchError as error:
        print(f'stitch_spef: {error}', file=sys.stderr)
        return 1
    return 0


def has_port(net):
    return any(entry.startswith('*P ') for entry in net.conn)


def stitch(args):
    start = time.time()

    # top parasitics
    stream, top_header, top_fields, top_names, top_ports, line = open_spef(args.top_spef)
    with stream:
        top_nets = [net for net, raw, parsed in read_nets(stream, line, args.top_spef, lambda net: True)]

    # partition port nets, the only ones held in memory
    stream, _, part_fields, part_names, part_ports, line = open_spef(args.part_spef)

    def port_name(token):
        return part_names[int(token[1:])] if token.startswith('*') else token

    part_port_names = [port_name(entry.split()[0]) for entry in part_ports]
    with stream:
        port_nets = {}
        net_count = 0
        for net, raw, parsed in read_nets(stream, line, args.part_spef, has_port):
            net_count += 1
            if not parsed:
                continue
            ports = [port_name(entry.split()[1]) for entry in net.conn if entry.startswith('*P ')]
            if len(ports) > 1:
                raise StitchError(f'partition net {net.name} reaches ports {", ".join(ports)}, '
                                  'and a feedthrough would join two top nets')
            port_nets[ports[0]] = net

    for key in ('*DIVIDER', '*DELIMITER', '*BUS_DELIMITER', '*T_UNIT', '*C_UNIT', '*R_UNIT', '*L_UNIT'):
        if top_fields.get(key) != part_fields.get(key):
            raise StitchError(f'{key} is {top_fields.get(key)} in the top and {part_fields.get(key)} in the partition')
    divider = top_fields['*DIVIDER']
    delimiter = top_fields['*DELIMITER']
    top_module = top_fields['*DESIGN'].strip('"')
    part_module = part_fields['*DESIGN'].strip('"')

    def top_name(token):
        return top_names[int(token[1:])] if token.startswith('*') else token

    # partition instances, from the top's pins on them
    instance_tokens = {}
    for net in top_nets:
        for entry in net.conn:
            words = entry.split()
            if words[0] == '*I' and '*D' in words[:-1] and words[words.index('*D') + 1] == part_module:
                token = words[1].rpartition(delimiter)[0]
                instance_tokens[unescape(top_name(token))] = token
    instances = sorted(instance_tokens)
    if not instances:
        raise StitchError(f'{args.top_spef} has no pin on an instance of {part_module}')
    if args.instance and sorted(args.instance) != instances:
        raise StitchError(f'the top SPEF has pins on {", ".join(instances)}, not on {", ".join(sorted(args.instance))}')
    token_instance = {token: name for name, token in instance_tokens.items()}
    offsets = {}
    for number, instance in enumerate(instances):
        offsets[instance] = max(top_names) + 1 + number * (max(part_names) + 1)

    # top net of every partition pin, from the netlist and checked on the SPEF
    pin_nets = partition_pin_nets(args.top_netlist, top_module, args.part_netlist, part_module, instances)
    top_by_raw = {unescape(top_name(net.name)): net for net in top_nets}
    for net in top_nets:
        for entry in net.conn:
            words = entry.split()
            head, sep, port = words[1].rpartition(delimiter)
            if words[0] == '*I' and head in token_instance:
                netlist_net = pin_nets.get((token_instance[head], port), ('no net',))[0]
                if netlist_net != unescape(top_name(net.name)):
                    raise StitchError(f'{token_instance[head]}{divider}{port} is on {unescape(top_name(net.name))} '
                                      f'in the top SPEF and on {netlist_net} in the top netlist')

    # groups: a top net with the partition port nets that it reaches
    groups = {}
    for (instance, port), (raw, spef_name) in sorted(pin_nets.items()):
        groups.setdefault(raw, (spef_name, []))[1].append((instance, port))
    index_of = {}
    for index, name in top_names.items():
        index_of.setdefault(unescape(name), []).append(f'*{index}')

    # one node for each joined port, on the top net
    port_node = {}
    group_token = {}
    for raw, (spef_name, members) in groups.items():
        top_net = top_by_raw.get(raw)
        if top_net is not None:
            token = top_net.name
            used = [node_id(node, token, delimiter) for words in top_net.cap + top_net.res for node in words[1:-1]]
            next_id = max(used, default=0) + 1
        else:
            candidates = index_of.get(raw, [])
            token = candidates[0] if len(candidates) == 1 else spef_name
            next_id = 1
        group_token[raw] = token
        for instance, port in members:
            if port not in port_nets:
                print(f'stitch_spef: note: {instance}{divider}{port} has no net in {args.part_spef}', file=sys.stderr)
            port_node[(instance, port)] = f'{token}{delimiter}{next_id}'
            next_id += 1

    # a port left open at the top becomes a plain node of its partition net
    open_ports = set()
    for port in part_port_names:
        net = port_nets.get(port)
        if net is None:
            continue
        used = [node_id(node, net.name, delimiter) for words in net.cap + net.res for node in words[1:-1]]
        for instance in instances:
            if (instance, port) not in port_node:
                index = int(net.name[1:]) + offsets[instance]
                port_node[(instance, port)] = f'*{index}{delimiter}{max(used, default=0) + 1}'
                open_ports.add((instance, port))

    def joined_node(instance, port):
        if (instance, port) not in port_node:
            raise StitchError(f'{instance}{divider}{port} is not a port of {part_module}')
        return port_node[(instance, port)]

    def top_node(node):
        head, sep, tail = node.rpartition(delimiter)
        if sep and head in token_instance:
            return joined_node(token_instance[head], tail)
        return node

    def part_renamer(instance):
        offset = offsets[instance]
        prefix = top_name(instance_tokens[instance]) + divider

        def rename_net(name):
            if name[0] == '*':
                return f'*{int(name[1:]) + offset}'
            return prefix + name

        def rename(node):
            if node[0] == '*' and delimiter in node:
                head, sep, tail = node.partition(delimiter)
                return f'*{int(head[1:]) + offset}{sep}{tail}'
            if delimiter in node:
                return prefix + node
            return joined_node(instance, port_name(node))
        return rename, rename_net

    def rename_elements(rows, rename):
        return [[rename(node) for node in words[1:-1]] + [words[-1]] for words in rows]

    def rename_conn(entries, rename):
        conn = []
        for entry in entries:
            words = entry.split()
            if words[0] == '*P':
                continue
            words[1] = rename(words[1])
            conn.append(' '.join(words) + '\n')
        return conn

    def write_net(output, name, total, conn, cap, res):
        output.write(f'*D_NET {name} {total:.6g}\n*CONN\n')
        output.writelines(conn)
        output.write('*CAP\n')
        output.writelines(f'{number} {" ".join(words)}\n' for number, words in enumerate(cap, 1))
        output.write('*RES\n')
        output.writelines(f'{number} {" ".join(words)}\n' for number, words in enumerate(res, 1))
        output.write('*END\n\n')

    def write_group(output, raw, top_net):
        conn, cap, res = [], [], []
        total = 0.0
        if top_net is not None:
            total = top_net.total
            conn = [entry for entry in top_net.conn
                    if entry.split()[1].rpartition(delimiter)[0] not in token_instance]
            cap = rename_elements(top_net.cap, top_node)
            res = rename_elements(top_net.res, top_node)
        for instance, port in groups[raw][1]:
            net = port_nets.get(port)
            if net is None:
                continue
            rename, rename_net = part_renamer(instance)
            total += net.total
            conn += rename_conn(net.conn, rename)
            cap += rename_elements(net.cap, rename)
            res += rename_elements(net.res, rename)
        write_net(output, group_token[raw], total, conn, cap, res)

    stitched = 0
    with open(args.output, 'w') as output:
        output.write(f'// generated by flow/checks/stitch_spef.py from {args.top_spef} and, '
                     f'under {", ".join(instances)}, {args.part_spef}\n')
        output.writelines(top_header)

        # name map, the partition's under each instance
        output.write('*NAME_MAP\n')
        output.writelines(f'*{index} {name}\n' for index, name in top_names.items())
        for instance in instances:
            offset = offsets[instance]
            prefix = top_name(instance_tokens[instance]) + divider
            output.writelines(f'*{index + offset} {prefix}{name}\n' for index, name in part_names.items())
        output.write('\n*PORTS\n')
        output.writelines(top_ports)
        output.write('\n')

        # top nets, each boundary net with its partition nets
        for net in top_nets:
            raw = unescape(top_name(net.name))
            if raw in groups:
                write_group(output, raw, net)
                stitched += 1
            else:
                write_net(output, net.name, net.total, net.conn,
                          rename_elements(net.cap, top_node), rename_elements(net.res, top_node))

        # boundary nets with no wire at the top
        for raw in sorted(set(groups) - set(top_by_raw)):
            write_group(output, raw, None)
            stitched += 1

        # partition nets under each instance
        for instance in instances:
            rename, rename_net = part_renamer(instance)
            stream, _, _, _, _, line = open_spef(args.part_spef)
            with stream:
                for net, raw_lines, parsed in read_nets(stream, line, args.part_spef, has_port):
                    if not parsed:
                        output.write(rewrite_net(raw_lines, rename, rename_net))
                        continue
                    port = next(port_name(entry.split()[1]) for entry in net.conn if entry.startswith('*P '))
                    if (instance, port) in open_ports:
                        write_net(output, rename_net(net.name), net.total, rename_conn(net.conn, rename),
                                  rename_elements(net.cap, rename), rename_elements(net.res, rename))

    print(f'stitch_spef: {len(top_nets)} top nets and {net_count} nets in each of {len(instances)} partitions, '
          f'{stitched} boundary nets joined, {len(open_ports)} partition ports open at the top, '
          f'{time.time() - start:.0f} s', file=sys.stderr)


def rewrite_net(raw_lines, rename, rename_net):
    text = []
    section = None
    for line in raw_lines:
        words = line.split()
        if not words:
            continue
        first = words[0]
        if first == '*D_NET':
            words[1] = rename_net(words[1])
        elif first in ('*CONN', '*CAP', '*RES', '*END'):
            section = first
        elif first == '*I':
            words[1] = rename(words[1])
        elif section in ('*CAP', '*RES'):
            for position in range(1, len(words) - 1):
                words[position] = rename(words[position])
        else:
            raise StitchError(f'unexpected line {line.strip()!r}')
        text.append(' '.join(words))
    text.append('\n')
    return '\n'.join(text)


if __name__ == '__main__':
    sys.exit(main())
