import argparse
import re
import sys

import netlist

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
TIE_HIGH = re.compile(r"^TIEHI")
MAX_DEPTH = 64
LIMIT = 95.0


class Tracer:
    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.memo = {}

    # A gate whose enable is tied high gates nothing, so it is not counted.
    def gate_works(self, gate):
        bits = gate.pins.get("ENA", [])
        if len(bits) != 1:
            raise netlist.NetlistError(f"clock gate {gate.name} has no ENA connection")
        if bits[0] == "1'b1":
            return False
        driver = self.connectivity.driver(bits[0])
        return not (driver is not None and driver[0] != "port" and TIE_HIGH.match(driver[0].master))

    def trace(self, bit, depth=0):
        """Returns the port behind a clock net, and whether a working clock gate lies on the way."""
        if bit in self.memo:
            return self.memo[bit]
        if depth > MAX_DEPTH:
            raise netlist.NetlistError(f"clock net {bit} passes more than {MAX_DEPTH} cells")
        driver = self.connectivity.driver(bit)
        if driver is None:
            raise netlist.NetlistError(f"clock net {bit} has no driver")
        if driver[0] == "port":
            result = (driver[1], False)
        elif CLOCK_GATE.match(driver[0].master):
            root, gated = self.trace(driver[0].pins["CLK"][0], depth + 1)
            result = (root, gated or self.gate_works(driver[0]))
        elif PASS_THROUGH.match(driver[0].master):
            result = self.trace(driver[0].pins["A"][0], depth + 1)
        else:
            raise netlist.NetlistError(f"clock net {bit} is driven by {driver[0].master} {driver[0].name}")
        self.memo[bit] = result
        return result


def count_level(module, directions):
    """Flops of one level by clock port, each as [gated, total]."""
    tracer = Tracer(netlist.Connectivity(module, directions))
    counts = {}
    for instance in module.instances:
        if not FLOP.match(instance.master):
            continue
        clock = instance.pins.get("CLK", [])
        if len(clock) != 1:
            raise netlist.NetlistError(f"flop {instance.name} has no clock connection")
        root, gated = tracer.trace(clock[0])
        entry = counts.setdefault(root, [0, 0])
        entry[0] += gated
        entry[1] += 1
    return counts, tracer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the top")
    parser.add_argument("--top-name", required=True, help="module name of the top")
    parser.add_argument("--decoder", required=True, help="netlist of row_decoder")
    parser.add_argument("--row-decoders", type=int, required=True, help="ROW_DECODERS of the design package")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    arguments = parser.parse_args()

    directions = netlist.read_lef_directions(arguments.lef)
    decoder_modules = netlist.read_verilog(arguments.decoder)
    top_modules = netlist.read_verilog(arguments.top)
    if "row_decoder" not in decoder_modules or arguments.top_name not in top_modules:
        raise netlist.NetlistError(f"the netlists do not hold row_decoder and {arguments.top_name}")
    directions.update(netlist.module_directions(decoder_modules))

    # ROW DECODER
    decoder_counts, _ = count_level(decoder_modules["row_decoder"], directions)
    decoder_clocks = set(decoder_counts) - {"clk"}
    if decoder_clocks:
        raise netlist.NetlistError(f"row_decoder flops are clocked from {sorted(decoder_clocks)}")

    # TOP
    top = top_modules[arguments.top_name]
    top_counts, tracer = count_level(top, directions)
    decoders = [instance for instance in top.instances if instance.master == "row_decoder"]
    if len(decoders) != arguments.row_decoders:
        raise netlist.NetlistError(f"{len(decoders)} row_decoder instances, ROW_DECODERS is {arguments.row_decoders}")

    # Each decoder's flops are gated when gated inside it or when its clock pin is gated at the top.
    decoder_gated, decoder_total = decoder_counts.get("clk", [0, 0])
    gated = sum(entry[0] for entry in top_counts.values())
    total = sum(entry[1] for entry in top_counts.values())
    for instance in decoders:
        root, pin_gated = tracer.trace(instance.pins["clk"][0])
        if root != "clk":
            raise netlist.NetlistError(f"{instance.name} is clocked from {root}")
        gated += decoder_total if pin_gated else decoder_gated
        total += decoder_total

    for root, (level_gated, level_total) in sorted(top_counts.items()):
        print(f"clock_gating: {arguments.top_name} {root}: {level_gated} of {level_total} flops gated")
    print(f"clock_gating: row_decoder clk: {decoder_gated} of {decoder_total} flops gated, "
          f"{len(decoders)} instances")
    if total == 0:
        raise netlist.NetlistError("no flops found")
    share = 100.0 * gated / total
    verdict = "PASS" if share >= LIMIT else "FAIL"
    print(f"clock_gating {verdict}: {share:.2f}% of {total} flops behind a clock gate (at least {LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError) as error:
        print(f"clock_gating FAIL: cannot run: {error}")
        sys.exit(2)
