import argparse
import json
import re
import sys

DEFAULT = re.compile(r"^`define\s+(\w+)\s+(\S+)\s*$", re.M)


class LevelError(Exception):
    pass


def design_defines(design):
    with open(design) as handle:
        defines = json.load(handle).get("defines") or {}
    for name, value in defines.items():
        if not re.fullmatch(r"\w+", name) or not re.fullmatch(r"\S+", str(value)):
            raise LevelError(f"{design}: define {name} = {value!r} cannot be written as a macro")
    return {name: str(value) for name, value in defines.items()}


# A define that the design file does not set takes the default that the package gives under `ifndef.
def value(design, package, name):
    with open(package) as handle:
        values = dict(DEFAULT.findall(handle.read()))
    values.update(design_defines(design))
    if name not in values:
        raise LevelError(f"neither {design} nor {package} defines {name}")
    return values[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the top under check")
    parser.add_argument("--package", default="rtl/juneberry_pkg.sv")
    parser.add_argument("--value", help="print this define's value")
    parser.add_argument("--defines-file", help="write the design file's defines as macros to this file")
    arguments = parser.parse_args()

    try:
        if arguments.value:
            print(value(arguments.design, arguments.package, arguments.value))
        if arguments.defines_file:
            lines = [f"`define {name} {text}\n" for name, text in design_defines(arguments.design).items()]
            with open(arguments.defines_file, "w") as handle:
                handle.writelines(lines)
    except (LevelError, OSError, ValueError) as error:
        print(f"level: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
