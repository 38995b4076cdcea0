import argparse
import re
import sys

import netlist

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
ESCAPE = re.compile(r"([^A-Za-z0-9_])")
STATES = ("T0", "T1", "TX", "TC")


class ActivityError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def saif_name(text):
    return ESCAPE.sub(r"\\\1", text)


# The router reads a / in a SAIF name as a level of hierarchy, whatever its escape.
def plain_name(name):
    plain = name[1:] if name.startswith("\\") else name
    if "/" in plain:
        raise ActivityError(f"the name {plain} holds a /")
    return plain


# SAIF READING
def parse_saif(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ActivityError(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise ActivityError(f"{path}: not a SAIF file")
    return stack[0][0]


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def read_scope(entry, path):
    scope = Scope()
    for item in entry:
        if not isinstance(item, list) or not item:
            continue
        if item[0] in ("NET", "PORT"):
            for net in item[1:]:
                states = {}
                for field in net[1:]:
                    if isinstance(field, list) and len(field) == 2 and field[0] in STATES:
                        states[field[0]] = int(field[1])
                if any(state not in states for state in STATES):
                    raise ActivityError(f"{path}: net {net[0]} lacks one of {', '.join(STATES)}")
                scope.nets[unescape(net[0])] = states
        elif item[0] == "INSTANCE":
            names = [word for word in item[1:] if not isinstance(word, list)]
            if not names:
                raise ActivityError(f"{path}: an INSTANCE without a name")
            scope.children[unescape(names[-1])] = read_scope(item, path)
    return scope


def read_activity(path, scope_path):
    saif = parse_saif(path)
    header = {item[0]: item[1:] for item in saif[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    if header.get("TIMESCALE") not in (["1", "ps"], ["1ps"]):
        raise ActivityError(f"{path}: time scale {header.get('TIMESCALE')} is not read, 1 ps is expected")
    duration = int(header["DURATION"][0])
    root = Scope()
    root.children = read_scope(saif, path).children
    scope = root
    for name in scope_path.split("/"):
        if name not in scope.children:
            raise ActivityError(f"{path}: no scope {scope_path}")
        scope = scope.children[name]
    return duration, scope


# PIN ACTIVITY
class Writer:
    def __init__(self, handle, duration):
        self.handle = handle
        self.duration = duration
        self.pins = 0
        self.constant = 0
        self.missing = []

    def states(self, bit, scope, aliases):
        if bit in ("1'b0", "1'b1"):
            self.constant += 1
            high = self.duration if bit == "1'b1" else 0
            return {"T0": self.duration - high, "T1": high, "TX": 0, "TC": 0}
        states = scope.nets.get(bit)
        if states is None:
            states = scope.nets.get(aliases.root(bit))
        return states

    def line(self, pin, states):
        fields = " ".join(f"({state} {states[state]})" for state in STATES)
        self.handle.write(f"({saif_name(pin)} {fields})\n")
        self.pins += 1

    def level(self, module, scope, modules, where):
        aliases = Aliases(module)
        self.handle.write("(NET\n")
        for port in module.ports:
            for bit in module.bits_of(port):
                states = scope.nets.get(bit)
                if states is None:
                    self.missing.append(f"{where}{bit}")
                else:
                    self.line(bit, states)
        self.handle.write(")\n")
        for instance in module.instances:
            name = plain_name(instance.name)
            if instance.master in modules:
                child = scope.children.get(name)
                if child is None:
                    raise ActivityError(f"the activity has no scope for {where}{name}")
                self.handle.write(f"(INSTANCE {saif_name(name)}\n")
                self.level(modules[instance.master], child, modules, f"{where}{name}/")
                self.handle.write(")\n")
                continue
            # The SRAM buses are declared [N-1:0], so the first bit of a connection is the highest.
            self.handle.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    states = self.states(bit, scope, aliases)
                    if states is None:
                        self.missing.append(f"{where}{name}/{pin_bit}")
                    else:
                        self.line(pin_bit, states)
            self.handle.write(")\n)\n")


class Aliases:
    """Follows assign statements to the net that the simulator may have named."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.parent[left] = right

    def root(self, bit):
        seen = 0
        while bit in self.parent and seen < 64:
            bit = self.parent[bit]
            seen += 1
        return bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--activity", required=True, help="net activity written by the simulator")
    parser.add_argument("--scope", required=True, help="path of the design instance in the activity, with /")
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--top-name", required=True, help="module name of the top")
    parser.add_argument("--decoder", required=True, help="netlist of row_decoder")
    parser.add_argument("--out", required=True, help="pin activity to write")
    arguments = parser.parse_args()

    try:
        duration, scope = read_activity(arguments.activity, arguments.scope)
        modules = dict(netlist.read_verilog(arguments.decoder))
        modules.update(netlist.read_verilog(arguments.top))
        if arguments.top_name not in modules or "row_decoder" not in modules:
            raise ActivityError(f"the netlists do not define {arguments.top_name} and row_decoder")
        with open(arguments.out, "w") as handle:
            handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{arguments.top_name}")\n')
            handle.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
            handle.write("".join(f"(INSTANCE {saif_name(name)}\n" for name in arguments.scope.split("/")))
            writer = Writer(handle, duration)
            writer.level(modules[arguments.top_name], scope, modules, "")
            handle.write(")\n" * len(arguments.scope.split("/")))
            handle.write(")\n")
    except (ActivityError, netlist.NetlistError, OSError) as error:
        print(f"power FAIL: cannot run: {error}")
        return 1

    print(f"activity: {writer.pins} pins over {duration / 1000:.1f} ns, {writer.constant} tied to a constant, "
          f"{len(writer.missing)} without a net in the simulation")
    for pin in writer.missing[:10]:
        print(f"activity: no simulated net at {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
