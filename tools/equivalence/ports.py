import argparse
import re
import sys


def remove_output(text, port):
    text, listed = re.subn(r",\s*%s\s*\)" % port, ")", text, count=1)
    if not listed:
        text, listed = re.subn(r"\b%s\s*,\s*" % port, "", text, count=1)
    text, declared = re.subn(r"\boutput\s+(\[[0-9]+:[0-9]+\]\s+)?%s\s*;" % port,
                             lambda match: "wire %s%s;" % (match.group(1) or "", port), text, count=1)
    if not (listed and declared):
        sys.exit("%s is no output of the netlist" % port)
    return text


# Brings the data pin of each listed register out to copy_check[i].
def add_data_ports(text, registers):
    nets = []
    for name in registers:
        name = name.replace("\\[", "[").replace("\\]", "]")
        escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
        match = re.search(r"\s%s\s*\((.*?)\);" % re.escape(escaped), text, re.S)
        pin = match and re.search(r"\.D\(([^()]*)\)", match.group(1))
        if not pin:
            sys.exit("no data pin of %s in the netlist" % name)
        nets.append(pin.group(1).strip())
    width = len(nets)
    text, listed = re.subn(r"\)\s*;", ",\n    copy_check);", text, count=1)
    end = text.index(";", text.index("copy_check);")) + 1
    declarations = "\n output [%d:0] copy_check;" % (width - 1)
    text = text[:end] + declarations + text[end:]
    assigns = "".join(" assign copy_check[%d] = %s ;\n" % (index, net) for index, net in enumerate(nets))
    end_module = text.rindex("endmodule")
    return text[:end_module] + assigns + text[end_module:]


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove-output", action="append", default=[])
parser.add_argument("--data-pins", help="file of register names, one pair a line")
parser.add_argument("--column", type=int, default=0)
args = parser.parse_args()

text = open(args.source).read()
for port in args.remove_output:
    text = remove_output(text, port)
if args.data_pins:
    registers = [line.split()[args.column] for line in open(args.data_pins) if line.strip()]
    text = add_data_ports(text, registers)
open(args.target, "w").write(text)
