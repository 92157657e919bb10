#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

MACROS = ["fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64"]


def libraries():
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ["RVT", "LVT", "SLVT"]:
        files.append(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        files.append(f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz")
        for group in ["AO", "OA", "SIMPLE"]:
            files.append(f"asap7sc7p5t_{group}_{vt}_SS_nldm_211120.lib.gz")
    files += [f"{macro}.lib" for macro in MACROS]
    paths = [os.path.join(lib_dir, name) for name in files]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing library {missing[0]}")
    return paths


def write_reference(args):
    os.makedirs(args.out, exist_ok=True)
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(args.out, "ref.v"),
               "--findings", os.path.join(args.out, "findings.txt"), "--threads", str(args.threads)]
    for path in libraries():
        command += ["--lib", path]
    for port in args.remove_port:
        command += ["--remove-port", port]
    for define in args.define:
        command += ["-D", define]
    with open(os.path.join(args.out, "ref.log"), "w") as log:
        status = subprocess.run(command + args.sources, stdout=log, stderr=subprocess.STDOUT).returncode
    if status:
        sys.exit(f"the reference was not written (exit {status}), see {args.out}/ref.log")


# A removed output stays in the netlist as an inner wire, so that whatever drives it is kept.
def remove_ports(text, ports):
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"the netlist has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"the netlist declares no output {port}")
    return text


# The bad case swaps the inverter or buffer that drives one output for the other kind, so
# the output is complemented from the first cycle on.
def mutate(text, port):
    pin = re.search(rf"\.Y\({re.escape(port)}\)", text)
    if not pin:
        sys.exit(f"no cell drives {port}")
    cells = list(re.finditer(r"^(\s*)(INV|BUF)x\w*?(_ASAP7_75t_\w+)(\s+)(\S+)\s*\(", text[:pin.start()], re.M))
    if not cells or text[cells[-1].end():pin.start()].count(";"):
        sys.exit(f"{port} is driven by neither an inverter nor a buffer")
    cell = cells[-1]
    old_master = cell.group(0).split()[0]
    new_master = ("BUFx2" if cell.group(2) == "INV" else "INVx2") + cell.group(3)
    print(f"bad case: {cell.group(5)} on {port} changed from {old_master} to {new_master}")
    return text[:cell.start()] + f"{cell.group(1)}{new_master}{cell.group(4)}{cell.group(5)} (" + text[cell.end():]


# Spare flops that a metal-only change uses keep their spare names in the layout. The
# checker's copy of the netlist gives each the name of the register that it holds in the
# resynthesized netlist, so that the registers pair by name as the others do.
def rename_registers(text, map_file, synth_file):
    with open(synth_file) as file:
        synth = file.read()
    with open(map_file) as file:
        pairs = [line.split() for line in file if line.strip()]
    for spare, register in pairs:
        found = sorted(set(re.findall(rf"\\({re.escape(register)}\$\S*)\s", synth)))
        if len(found) != 1:
            sys.exit(f"{len(found)} registers of {synth_file} match {register}")
        text, count = re.subn(rf"(\s){re.escape(spare)}(\s*\()", rf"\1\\{found[0]} \2", text)
        if count != 1:
            sys.exit(f"the netlist has {count} instances {spare}")
        print(f"{spare} stands as {found[0]}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    inputs = os.path.join(args.out, "in")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(inputs)

    # INPUTS
    # The checker refuses inputs that lie in its own working folder, so they go one folder down.
    for name in ["ref.v", "ref.v.boxes"]:
        shutil.copyfile(os.path.join(args.ref, name), os.path.join(inputs, name))
    with open(args.netlist) as file:
        text = remove_ports(file.read(), args.remove_port)
    if args.mutate:
        text = mutate(text, args.mutate)
    if args.rename_map:
        text = rename_registers(text, args.rename_map, args.names_from)
    with open(os.path.join(inputs, "net.v"), "w") as file:
        file.write(text)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # JOB
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries())}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    with open(os.path.join(args.out, "job.yaml"), "w") as file:
        file.write("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
parser.add_argument("--top", default="ilf")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--remove-port", action="append", default=[])
commands = parser.add_subparsers(dest="command", required=True)

reference = commands.add_parser("ref")
reference.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
reference.add_argument("out")
reference.add_argument("sources", nargs="+")
reference.set_defaults(run=write_reference)

job = commands.add_parser("job")
job.add_argument("--ref", required=True)
job.add_argument("--stages", required=True)
job.add_argument("--netlist", required=True)
job.add_argument("--out", required=True)
job.add_argument("--clock", action="append", required=True)
job.add_argument("--constant", action="append", default=[])
job.add_argument("--wall", type=int, default=1200)
job.add_argument("--mutate", metavar="PORT")
job.add_argument("--rename-map", metavar="FILE", help="spare instance and register name, a pair a line")
job.add_argument("--names-from", metavar="NETLIST", help="the netlist that gives the registers full names")
job.set_defaults(run=write_job)

arguments = parser.parse_args()
arguments.run(arguments)
