import argparse
import re
import sys

import netlist

KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LIMIT = 32.0


def masters(path, top):
    if path.endswith(".def"):
        return netlist.read_def_masters(path)
    modules = netlist.read_verilog(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path} holds no module {top}")
    counts = {}
    for instance in modules[top].instances:
        counts[instance.master] = counts.get(instance.master, 0) + 1
    return counts


def count_flavours(counts, level):
    """Standard cells by threshold flavour. Physical-only cells and macros are left out."""
    flavours = {"L": 0, "SL": 0, "R": 0}
    for master, count in counts.items():
        match = KIT_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavours[match.group(1)] += count
    print(f"vt_mix: {level}: {flavours['SL']} SLVT, {flavours['L']} LVT, {flavours['R']} RVT cells")
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist or DEF of the top")
    parser.add_argument("--top-name", required=True, help="module name of the top")
    parser.add_argument("--decoder", required=True, help="netlist or DEF of row_decoder")
    parser.add_argument("--row-decoders", type=int, required=True, help="ROW_DECODERS of the design package")
    arguments = parser.parse_args()

    top_counts = masters(arguments.top, arguments.top_name)
    decoder_counts = masters(arguments.decoder, "row_decoder")
    instances = top_counts.get("row_decoder", 0)
    if instances != arguments.row_decoders:
        raise netlist.NetlistError(f"{instances} row_decoder instances, ROW_DECODERS is {arguments.row_decoders}")

    top = count_flavours(top_counts, arguments.top_name)
    decoder = count_flavours(decoder_counts, "row_decoder")
    slvt = top["SL"] + instances * decoder["SL"]
    total = sum(top.values()) + instances * sum(decoder.values())
    if total == 0:
        raise netlist.NetlistError("no standard cells found")
    share = 100.0 * slvt / total
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"vt_mix {verdict}: {share:.2f}% SLVT of {total} standard cells, {instances} row decoders counted "
          f"(at most {LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError) as error:
        print(f"vt_mix FAIL: cannot run: {error}")
        sys.exit(2)
