import argparse
import re
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{}:;,.])", re.S)
BIT = re.compile(r"^(.*)<(\d+)>$")
UNSAFE = re.compile(r"[^A-Za-z0-9_/\[\]<>.!]")


class Unreadable(Exception):
    pass


def tokens(path):
    with open(path) as file:
        text = file.read()
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable("%s:%d: cannot read %r" % (path, line, text[position:position + 20]))
        escaped, word, number, mark = match.groups()
        if escaped:
            found.append(("name", escaped[1:], line))
        elif word:
            found.append(("name", word, line))
        elif number:
            found.append(("number", int(number), line))
        elif mark:
            found.append(("mark", mark, line))
        line += match.group(0).count("\n")
        position = match.end()
    return found


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, -1)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise Unreadable("%s:%d: expected %s, found %r" % (self.path, item[2], value or kind, item[1]))
        self.index += 1
        return item[1]

    def at(self, value):
        return self.peek()[1] == value and self.peek()[0] == "mark"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = 1 if lsb >= msb else -1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def read_range(reader):
    if not reader.at("["):
        return None
    reader.take("mark", "[")
    msb = reader.take("number")
    reader.take("mark", ":")
    lsb = reader.take("number")
    reader.take("mark", "]")
    return (msb, lsb)


def read_expression(reader, module):
    if reader.at(")"):
        return []
    if reader.at("{"):
        reader.take("mark", "{")
        bits = read_expression(reader, module)
        while reader.at(","):
            reader.take("mark", ",")
            bits += read_expression(reader, module)
        reader.take("mark", "}")
        return bits
    name = reader.take("name")
    if reader.at("["):
        reader.take("mark", "[")
        index = reader.take("number")
        if reader.at(":"):
            reader.take("mark", ":")
            low = reader.take("number")
            reader.take("mark", "]")
            step = 1 if low >= index else -1
            return ["%s[%d]" % (name, bit) for bit in range(index, low + step, step)]
        reader.take("mark", "]")
        return ["%s[%d]" % (name, index)]
    return module.bits(name)


def read_verilog(path):
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("name", "module")
        module = Module(reader.take("name"))
        modules[module.name] = module
        reader.take("mark", "(")
        while not reader.at(")"):
            module.ports.append(reader.take("name"))
            if reader.at(","):
                reader.take("mark", ",")
        reader.take("mark", ")")
        reader.take("mark", ";")
        while True:
            kind, word, line = reader.peek()
            if word == "endmodule":
                reader.take()
                break
            if kind != "name":
                raise Unreadable("%s:%d: unexpected %r" % (path, line, word))
            if word in ("input", "output", "inout", "wire"):
                reader.take()
                bus = read_range(reader)
                while True:
                    name = reader.take("name")
                    module.ranges[name] = bus
                    if word != "wire":
                        module.directions[name] = word
                    if not reader.at(","):
                        break
                    reader.take("mark", ",")
                reader.take("mark", ";")
                continue
            if word in ("assign", "supply0", "supply1", "tri", "reg", "parameter", "defparam"):
                raise Unreadable("%s:%d: %s statements are not converted" % (path, line, word))
            cell = reader.take("name")
            instance = reader.take("name")
            reader.take("mark", "(")
            pins = {}
            while not reader.at(")"):
                reader.take("mark", ".")
                pin = reader.take("name")
                reader.take("mark", "(")
                pins[pin] = read_expression(reader, module)
                reader.take("mark", ")")
                if reader.at(","):
                    reader.take("mark", ",")
            reader.take("mark", ")")
            reader.take("mark", ";")
            module.instances.append((cell, instance, pins, line))
        for port in module.ports:
            if port not in module.directions:
                raise Unreadable("%s: port %s of %s has no direction" % (path, port, module.name))
    return modules


# library subcircuits, with their continuation lines joined
def read_library(path, circuits):
    with open(path) as file:
        lines = file.read().splitlines()
    joined = []
    for line in lines:
        if line.startswith("+") and joined:
            joined[-1] += " " + line[1:].strip()
        else:
            joined.append(line)
    name = None
    for line in joined:
        words = line.split()
        if not words or line.startswith("*"):
            continue
        key = words[0].upper()
        if key == ".SUBCKT":
            name = words[1]
            body = [line]
            pins = words[2:]
        elif name:
            body.append(line)
            if key == ".ENDS":
                text = "\n".join(body)
                if name in circuits and circuits[name]["text"] != text:
                    raise Unreadable("%s: %s differs from the one in %s" % (path, name, circuits[name]["path"]))
                children = [child_cell(part) for part in body[1:-1] if part.split()[0].upper().startswith("X")]
                circuits.setdefault(name, {"text": text, "pins": pins, "children": children, "path": path})
                name = None


def child_cell(line):
    words = line.replace(" / ", " ").split()
    names = [word for word in words[1:] if "=" not in word]
    return names[-1]


class Names:
    def __init__(self):
        self.spice = {}
        self.taken = {}

    def get(self, name, fixed=False):
        if name in self.spice:
            return self.spice[name]
        spice = UNSAFE.sub("_", name)
        candidate = spice
        count = 0
        while candidate.upper() in self.taken:
            if fixed:
                raise Unreadable("port %s cannot be told from net %s in SPICE" % (name, self.taken[candidate.upper()]))
            count += 1
            candidate = "%s$%d" % (spice, count)
        self.taken[candidate.upper()] = name
        self.spice[name] = candidate
        return candidate


def write_module(module, modules, circuits, out, floating):
    names = Names()
    ports = []
    for port in module.ports:
        ports += [names.get(bit, fixed=True) for bit in module.bits(port)]
    out.write(".SUBCKT %s %s\n" % (module.name, " ".join(ports)))
    for cell, instance, pins, line in module.instances:
        if cell in modules:
            order = [(bit, port, index) for port in modules[cell].ports for index, bit in enumerate(modules[cell].bits(port))]
        elif cell in circuits:
            order = []
            for pin in circuits[cell]["pins"]:
                match = BIT.match(pin)
                base = match.group(1) if match else pin
                order.append((pin, base, int(match.group(2)) if match else None))
        else:
            raise Unreadable("%s: cell %s of %s is in no library" % (module.name, cell, instance))
        known = {base for _, base, _ in order}
        for pin in pins:
            if pin not in known:
                raise Unreadable("%s %s: pin %s not in %s" % (cell, instance, pin, cell))
        nets = []
        for pin, base, index in order:
            bits = pins.get(base)
            if bits is None:
                floating[0] += 1
                nets.append("$nc%d" % floating[0])
                continue
            if cell in modules:
                width = len(modules[cell].bits(base))
                position = index
            else:
                width = sum(1 for _, other, _ in order if other == base)
                position = 0 if index is None else width - 1 - index
            if len(bits) != width:
                raise Unreadable("%s %s: pin %s has %d bits, %s takes %d" % (cell, instance, base, len(bits), cell, width))
            nets.append(names.get(bits[position]))
        out.write("X%s %s %s\n" % (UNSAFE.sub("_", instance), " ".join(nets), cell))
    out.write(".ENDS %s\n\n" % module.name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--verilog", action="append", required=True)
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.verilog:
        modules.update(read_verilog(path))
    if args.top not in modules:
        raise Unreadable("no module %s in %s" % (args.top, " ".join(args.verilog)))
    circuits = {}
    for path in args.library:
        read_library(path, circuits)

    # the modules below the top, bottom up, and the kit cells that they use
    order = []
    used = set()

    def visit(name):
        if name in modules:
            for cell, _, _, _ in modules[name].instances:
                if cell not in order and cell not in used:
                    visit(cell)
            if name not in order:
                order.append(name)
        elif name in circuits:
            if name not in used:
                used.add(name)
                for child in circuits[name]["children"]:
                    if child not in circuits:
                        raise Unreadable("%s: subcircuit %s is in no library" % (name, child))
                    visit(child)
        else:
            raise Unreadable("cell %s is in no library" % name)

    visit(args.top)

    floating = [0]
    with open(args.output, "w") as out:
        out.write("* %s from %s\n\n" % (args.top, " ".join(args.verilog)))
        for name in sorted(used):
            out.write(circuits[name]["text"] + "\n\n")
        for name in order:
            write_module(modules[name], modules, circuits, out, floating)

    for name in order:
        cells = {}
        for cell, _, _, _ in modules[name].instances:
            cells[cell] = cells.get(cell, 0) + 1
        print("%s: %d instances of %d cells, %d ports" % (name, len(modules[name].instances), len(cells),
                                                        sum(len(modules[name].bits(port)) for port in modules[name].ports)))
    print("%d kit subcircuits, %d unconnected pins" % (len(used), floating[0]))


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print("spice_netlist: %s" % error, file=sys.stderr)
        sys.exit(1)
