import argparse
import re
import sys

# Data station bits of the line store, in or out of a generate block. Each gets more flops in front
# of it on the station's own clock, each with an inverter, because the kit's flop gives only QN.
STATION = re.compile(r"^u_line_store(\.g_\w+(\[\d+\])?)*\.(luma|chroma)_station_q\[\d+\]$")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DELAY_FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flops", type=int, default=1)
    args = parser.parse_args()

    text = open(args.netlist).read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit(f"read_path_delay: {args.netlist} is not a flat netlist of one module")
    edits = []
    added = []
    wires = []

    for statement in STATEMENT.finditer(text):
        instance = statement.group(2).lstrip("\\")
        if "$" not in instance or not STATION.match(instance.split("$", 1)[0]):
            continue
        pins = {pin.group(1): pin for pin in PIN.finditer(statement.group(3))}
        if "D" not in pins or "CLK" not in pins:
            sys.exit(f"read_path_delay: {instance} has no D or CLK pin")
        bit = len(edits)
        source = pins["D"].group(2).strip() + " "
        for flop in range(args.flops):
            delayed = f"read_delay_q_{bit}_{flop}"
            restored = f"read_delay_{bit}_{flop}"
            wires += [f"  wire {delayed};", f"  wire {restored};"]
            added.append(f"  {DELAY_FLOP} read_delay_flop_{bit}_{flop} (.QN({delayed}), .D({source}), "
                         f".CLK({pins['CLK'].group(2).strip()} ));\n"
                         f"  {INVERTER} read_delay_inverter_{bit}_{flop} (.Y({restored}), .A({delayed}));")
            source = restored
        offset = statement.start(3)
        edits.append((offset + pins["D"].start(2), offset + pins["D"].end(2), f"{source} "))

    # 160 luma and 80 chroma bits
    if len(edits) != 240:
        sys.exit(f"read_path_delay: found {len(edits)} data station flops in {args.netlist}, not 240")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    # Declarations go ahead of the first use, after the first wire of the module.
    first_wire = re.search(r"^\s*wire\b.*$", text, re.M)
    if not first_wire:
        sys.exit(f"read_path_delay: {args.netlist} declares no wire")
    end_module = text.rindex("endmodule")
    text = text[:end_module] + "\n".join(added) + "\n" + text[end_module:]
    text = text[:first_wire.end()] + "\n" + "\n".join(wires) + text[first_wire.end():]

    with open(args.output, "w") as output:
        output.write(text)
    flops = "one more flop" if args.flops == 1 else f"{args.flops} more flops"
    print(f"read_path_delay: {len(edits)} data station bits get {flops} each in {args.output}")


if __name__ == "__main__":
    main()
