import argparse
import math
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF([HL])")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2x")
MAX_BUFFERS = 32
BALANCE = 0.05           # every chain within 5% of the mean, since the longest sets the shift cycles


class Level:
    def __init__(self, module, directions):
        self.module = module
        self.connectivity = netlist.Connectivity(module, directions)
        self.scan_flops = {instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)}
        self.enable_nets = self.buffered("scan_en") | self.buffered("test_mode")

    def buffered(self, net):
        """The net and every net that buffers drive from it, without inversion."""
        nets = {self.connectivity.root(net)}
        frontier = [net]
        while frontier:
            following = []
            for name in frontier:
                for load in self.connectivity.loads_of(name):
                    if load[0] != "port" and load[1] == "A" and BUFFER.match(load[0].master):
                        output = load[0].pins["Y"][0]
                        if self.connectivity.root(output) not in nets:
                            nets.add(self.connectivity.root(output))
                            following.append(output)
            frontier = following
        return nets


class Walk:
    """Shift state of one chain: flops passed, inversions, and the time at which bit 0 is held (in clk periods)."""

    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.time = 0.5          # scan_in changes just after a falling edge


def next_edge(time, falling):
    """The first rising (integer) or falling (half) edge strictly after time."""
    if falling:
        return math.floor(time - 0.5) + 1.5
    return math.floor(time) + 1.0


class ChainTracer:
    def __init__(self, top, decoder):
        self.top = top
        self.decoder = decoder
        self.visited = {top.module.name: set()}

    def terminals(self, level, bit):
        """Chain ends reachable from a net through buffers and inverters, each with its own inversion count."""
        found = []
        frontier = [(bit, 0)]
        for _ in range(MAX_BUFFERS):
            following = []
            for net, inversions in frontier:
                for load in level.connectivity.loads_of(net):
                    if load[0] == "port":
                        if load[1] == "scan_out":
                            found.append((load, inversions))
                        continue
                    instance, pin, offset = load
                    if pin == "SI" and SCAN_FLOP.match(instance.master):
                        found.append((load, inversions))
                    elif instance.master == "row_decoder" and pin == "scan_in":
                        found.append((load, inversions))
                    elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                        output = instance.pins["Y"][0]
                        following.append((output, inversions + bool(INVERTER.match(instance.master))))
                    elif pin == "A" and AND_GATE.match(instance.master) and level.connectivity.root(instance.pins["B"][0]) in level.enable_nets:
                        # a scan port gate, open in test mode
                        following.append((instance.pins["Y"][0], inversions))
            if not following:
                return found
            frontier = following
        raise netlist.NetlistError(f"{level.module.name}: more than {MAX_BUFFERS} buffers after {bit}")

    def follow(self, level, bit, walk, scope):
        """Walks a chain from a net to a scan_out port bit of its level and returns that bit."""
        visited = self.visited.setdefault(scope, set())
        while True:
            ends = self.terminals(level, bit)
            if len(ends) != 1:
                names = [end[0][1] if end[0][0] == "port" else f"{end[0][0].name}/{end[0][1]}" for end in ends]
                raise netlist.NetlistError(f"{level.module.name}: chain after {bit} reaches {len(ends)} scan "
                                           f"inputs or outputs {names[:4]}")
            load, inversions = ends[0]
            walk.inversions += inversions
            if load[0] == "port":
                return load[2]
            instance, pin, offset = load
            if instance.master == "row_decoder":
                bit = self.through_decoder(instance, offset, walk)
                continue
            if instance.name in visited:
                raise netlist.NetlistError(f"{scope}: {instance.name} is on a chain twice")
            visited.add(instance.name)
            walk.flops += 1
            walk.inversions += 1
            walk.time = next_edge(walk.time, SCAN_FLOP.match(instance.master).group(1) == "L")
            bit = instance.pins["QN"][0]

    def through_decoder(self, instance, offset, walk):
        """Follows one of a decoder's own chains and returns the top net behind its scan_out pin."""
        inputs = netlist.port_bit_map(self.decoder.module, "scan_in", instance.pins["scan_in"])
        outputs = netlist.port_bit_map(self.decoder.module, "scan_out", instance.pins["scan_out"])
        inner_in = inputs[offset][0]
        inner_out = self.follow(self.decoder, inner_in, walk, instance.name)
        for inner, outer in outputs:
            if inner == inner_out:
                if re.sub(r"\D", "", inner) != re.sub(r"\D", "", inner_in):
                    raise netlist.NetlistError(f"{instance.name}: chain from {inner_in} ends at {inner_out}")
                return outer
        raise netlist.NetlistError(f"{instance.name}: {inner_out} is not connected")

    def chain(self, index):
        walk = Walk()
        start = f"scan_in[{index}]"
        end = self.follow(self.top, start, walk, self.top.module.name)
        if end != f"scan_out[{index}]":
            raise netlist.NetlistError(f"chain from {start} ends at {end}")
        if walk.flops == 0:
            raise netlist.NetlistError(f"chain {index} holds no flops")
        # Bit 0 is sampled in the cycle whose next rising edge comes after the last flop took it.
        latency = math.floor(walk.time)
        return walk.flops, latency, walk.inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="placed netlist of the top with scan stitched")
    parser.add_argument("--top-name", required=True, help="module name of the top")
    parser.add_argument("--decoder", required=True, help="placed netlist of row_decoder with scan stitched")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--arguments", required=True, help="file of plusargs for the shift testbench")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the top")
    arguments = parser.parse_args()

    directions = netlist.read_lef_directions(arguments.lef)
    decoder_modules = netlist.read_verilog(arguments.decoder)
    top_modules = netlist.read_verilog(arguments.top)
    if "row_decoder" not in decoder_modules or arguments.top_name not in top_modules:
        raise netlist.NetlistError(f"the netlists do not hold row_decoder and {arguments.top_name}")
    directions.update(netlist.module_directions(decoder_modules))
    top = Level(top_modules[arguments.top_name], directions)
    decoder = Level(decoder_modules["row_decoder"], directions)

    ports = len(top.module.bits_of("scan_in")) if "scan_in" in top.module.ports else 0
    if ports != arguments.chains:
        raise netlist.NetlistError(f"{arguments.top_name} has {ports} scan_in ports for {arguments.chains} chains")
    tracer = ChainTracer(top, decoder)
    lines = []
    lengths = []
    for index in range(arguments.chains):
        flops, latency, inverted = tracer.chain(index)
        lengths.append(flops)
        print(f"scan_chains: chain {index}: {flops} flops, {latency} cycles, "
              f"{'inverted' if inverted else 'not inverted'}")
        lines.append(f"+chain{index}_latency={latency} +chain{index}_inverted={inverted}")

    for scope, visited in tracer.visited.items():
        level = top if scope == top.module.name else decoder
        missed = level.scan_flops - visited
        if missed:
            raise netlist.NetlistError(f"{scope}: {len(missed)} scan flops on no chain, such as {sorted(missed)[0]}")
        print(f"scan_chains: {scope}: all {len(level.scan_flops)} scan flops on a chain")

    with open(arguments.arguments, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    mean = sum(lengths) / len(lengths)
    print(f"scan_chains: longest chain {max(lengths)} flops, mean {mean:.1f}")
    unbalanced = [index for index, flops in enumerate(lengths) if abs(flops - mean) > BALANCE * mean]
    for index in unbalanced:
        print(f"scan_chains FAIL: chain {index} holds {lengths[index]} flops, "
              f"{100.0 * (lengths[index] - mean) / mean:+.1f}% from the mean of {mean:.1f}")
    if unbalanced:
        return 1
    print(f"scan_chains PASS: {len(lengths)} chains within {100 * BALANCE:.0f}% of the mean")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError) as error:
        print(f"scan_shift FAIL: cannot trace the chains: {error}")
        sys.exit(2)
