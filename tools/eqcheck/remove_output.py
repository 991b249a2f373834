"""Turn output ports of a netlist's top module into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the top module's header and body
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit("remove_output: module %s not found in %s" % (args.top, args.netlist))
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Drop each port from the header and declare it as a wire
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            sys.exit("remove_output: %s is not a port of %s" % (port, args.top))
        names.remove(port)
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, body)
        if count != 1:
            sys.exit("remove_output: no single output declaration of %s" % port)
        print("remove_output: %s is now an internal wire" % port)

    new_header = "module %s(%s);" % (args.top, ", ".join(names))
    result = text[:header.start()] + new_header + body + text[end:]
    open(args.output, "w").write(result)


if __name__ == "__main__":
    main()
