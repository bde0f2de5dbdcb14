#!/usr/bin/env python3
"""Copy of a partition netlist with one scan chain broken at its middle flop, or with the lockup
latch behind its head flop bypassed."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "tb" / "scan"))
import scan_chains  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--defect", choices=("cut", "scan_enable", "lockup"), required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--library", action="append", required=True)
arguments = parser.parse_args()

modules = scan_chains.read_netlists([arguments.source])
outputs = scan_chains.output_pins(arguments.library, modules)
module = modules["pfc_channel"]
scan_chains.index(module, modules, outputs)
elements = scan_chains.trace(module, modules, arguments.chain, {})["elements"]
victim = elements[len(elements) // 2]
text = pathlib.Path(arguments.source).read_text()


def instance_statement(instance):
    name = re.escape("\\" + instance + " " if not re.fullmatch(r"\w+", instance) else instance)
    statement = re.compile(rf"(\n\s*\w+\s+{name}\s*\(.*?\);)", re.S)
    found = statement.findall(text)
    if len(found) != 1:
        sys.exit(f"break_chain: instance {instance} found {len(found)} times")
    return found[0]


# lockup: the falling-edge flop behind the chain's rising-edge head flop takes the head's scan
# output directly, so the head's bit passes both flops in one shift cycle.
if arguments.defect == "lockup":
    head, second = elements[0], elements[1]
    if not (scan_chains.SCAN_FLOP.match(module.instances[head][0]).group(1) == "H"
            and scan_chains.SCAN_FLOP.match(module.instances[second][0]).group(1) == "L"):
        sys.exit(f"break_chain: chain {arguments.chain} does not start with a rising-edge flop "
                 "ahead of a falling-edge one")
    head_net = re.search(r"\.QN\(([^()]*)\)", instance_statement(head)).group(1).strip()
    latches = [instance for instance, pin in module.loads.get(module.net(head_net.lstrip("\\")), [])
               if scan_chains.LATCH.match(module.instances[instance][0]) and pin == "D"]
    if len(latches) != 1:
        sys.exit(f"break_chain: {len(latches)} lockup latches behind {head}")
    found = instance_statement(second)
    text = text.replace(found, re.sub(r"\.SI\([^()]*\)", f".SI({head_net})", found))
    found = instance_statement(latches[0])
    text = text.replace(found, re.sub(r"\.D\([^()]*\)", ".D(1'b0)", found))
    pathlib.Path(arguments.target).write_text(text)
    print(f"break_chain: chain {arguments.chain}, {second} takes the scan output of {head} "
          "without the lockup latch")
    sys.exit(0)

# cut: the flop's scan input is tied low, so the chain stops there.
# scan_enable: the flop's scan enable is tied low, so it loads its functional input while
# the chain around it still traces.
pin = "SI" if arguments.defect == "cut" else "SE"
found = instance_statement(victim)
changed = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", found)
pathlib.Path(arguments.target).write_text(text.replace(found, changed))
print(f"break_chain: chain {arguments.chain}, flop {len(elements) // 2} of {len(elements)} "
      f"({victim}), {pin} tied low")
