#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py : four-state reset simulation of a netlist
# ============================================================================

import argparse
import os
import re
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "tb", "gate"))
import gatesim

TESTBENCH   = os.path.join(REPOSITORY, "tb", "gate", "reset_xcheck_tb.sv")
RESET_FLOPS = ("core_reset_sync.reset_reg", "apb_reset_sync.reset_reg")

PHASES   = ("both_held", "both_released", "rst_n_held", "rst_n_released", "presetn_held",
            "presetn_released", "traffic")
RELEASED = ("both_released", "rst_n_released", "presetn_released")
SIGNALS  = ("rx_ready", "fb_ready", "ack_valid", "tx_req_ready", "tx_grant_valid", "pready", "pslverr")

ID_VALUE       = 0x4D525401
ADDRESS_ID     = 0x000
ADDRESS_STATUS = 0x008
ADDRESS_PATH0  = 0x400

PHASE_LINE = re.compile(r"^phase (\w+) signal (\w+) samples (\d+) unknown (\d+) first (-?\d+)$", re.M)
APB_LINE   = re.compile(r"^apb (\w+) address ([0-9a-f]{3}) +(?:(read|write) data (\S+) error (\S)|(timeout))$",
                        re.M)
DATA_LINE  = re.compile(r"^unknown data bits at (\d+) ps: (.*)$", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/mrt/6_final.v")
parser.add_argument("--platform", default="build/platform/asap7")
parser.add_argument("--workdir", default="build/gatesim/reset_xcheck")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
parser.add_argument("--corrupt", choices=("reset",),
                    help="check a copy in which one flop no longer sees its reset")
parser.add_argument("--corrupt-flop", default="regs.rx_enable_reg")
args = parser.parse_args()


def fail(message):
    print(f"FAIL: reset_xcheck: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- bad copy
def reset_tree(netlist):
    """Nets fed by the reset flops through buffers and inverters, with their
    value while reset is inactive."""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        outputs = netlist.cell_ports[cell][1]
        for pin, net in pins.items():
            if pin not in outputs:
                loads.setdefault(net, []).append(name)
    tree = {}
    for flop in RESET_FLOPS:
        if flop not in netlist.instances:
            fail(f"reset flop {flop} not in the netlist")
        pins = netlist.instances[flop][1]
        root, inactive = (pins["QN"], 1) if "QN" in pins else (pins["Q"], 0)
        tree[root] = inactive
        pending = [root]
        while pending:
            net = pending.pop()
            for name in loads.get(net, []):
                cell, pins = netlist.instances[name]
                if gatesim.BUFFER.match(cell) or gatesim.INVERTER.match(cell):
                    tree[pins["Y"]] = tree[net] ^ bool(gatesim.INVERTER.match(cell))
                    pending.append(pins["Y"])
    return tree


def corrupt_netlist(netlist, flop, workdir):
    """Copy of the netlist with the reset input in the D cone of one flop
    tied to its inactive value."""
    if flop not in netlist.instances:
        fail(f"flop {flop} not in the netlist")
    tree = reset_tree(netlist)
    pending = [(netlist.instances[flop][1]["D"], 0)]
    seen = set()
    while pending:
        net, depth = pending.pop(0)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "assign" or net in seen or depth > 4:
            continue
        seen.add(net)
        name, _ = driver
        cell, pins = netlist.instances[name]
        if gatesim.SCAN_FLOP.match(cell) or cell.startswith(("DFF", "fakeram", "ICG")):
            continue
        for pin, source in pins.items():
            if pin in netlist.cell_ports[cell][1]:
                continue
            if source in tree:
                path = os.path.join(workdir, "corrupt_reset.v")
                with open(path, "w") as copy:
                    copy.write(gatesim.set_pin(netlist.text, name, pin, f"1'b{tree[source]}"))
                print(f"corrupt: pin {pin} of {name} in the D cone of {flop} tied to {tree[source]}, "
                      f"the inactive reset")
                return path
            pending.append((source, depth + 1))
    fail(f"no reset input found in the D cone of {flop}")


# ---------------------------------------------------------------- main
started = time.time()
try:
    gatesim.require_tools("iverilog", "vvp", "yosys")
    for path in (TESTBENCH, args.netlist):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.workdir, exist_ok=True)

    netlist = gatesim.Netlist(args.netlist)
    models = gatesim.all_models(args.platform, args.workdir, netlist)
    netlist_path = args.netlist
    if args.corrupt:
        netlist.build_drivers()
        netlist_path = corrupt_netlist(netlist, args.corrupt_flop, args.workdir)

    compile_started = time.time()
    image = os.path.join(args.workdir, "reset_xcheck.vvp")
    gatesim.run(["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb", TESTBENCH, netlist_path] + models,
                os.path.join(args.workdir, "compile.log"), 1800)
    simulate_started = time.time()
    output = gatesim.run(["vvp", "-n", image], os.path.join(args.workdir, "simulate.log"), args.timeout)
    finished = time.time()
except gatesim.GateSimError as error:
    fail(str(error))

if "reset check done" not in output:
    fail(f"simulation did not finish, see {args.workdir}/simulate.log")

# ---------------------------------------------------------------- control outputs
failures = []
found = {(phase, signal): (int(count), int(unknown), int(first))
         for phase, signal, count, unknown, first in PHASE_LINE.findall(output)}
print(f"netlist {netlist_path}")
print()
print(f"{'phase':<17} " + " ".join(f"{signal:>14}" for signal in SIGNALS))
for phase in PHASES:
    cells = []
    for signal in SIGNALS:
        if (phase, signal) not in found:
            fail(f"no result for {signal} in phase {phase}")
        count, unknown, first = found[(phase, signal)]
        cells.append(f"{unknown:>6} X /{count:>5}")
        if count == 0:
            failures.append(f"{signal} never sampled in {phase}")
        if unknown:
            failures.append(f"{signal} unknown in {phase} from {first} ps")
    print(f"{phase:<17} " + " ".join(f"{cell:>14}" for cell in cells))

# ---------------------------------------------------------------- register accesses
print()
accesses = {}
for phase, address, kind, data, error, timeout in APB_LINE.findall(output):
    accesses[(phase, int(address, 16))] = None if timeout else (kind, data, error)
expected = [(phase, address) for phase in RELEASED for address in (ADDRESS_ID, ADDRESS_STATUS)]
expected.append(("traffic", ADDRESS_PATH0))
for phase, address in expected:
    result = accesses.get((phase, address))
    if result is None:
        failures.append(f"no APB access to {address:03x} ended in {phase}")
        continue
    kind, data, error = result
    print(f"{phase:<17} {kind:<5} {address:03x}: data {data} pslverr {error}")
    if not re.fullmatch(r"[0-9a-f]{8}", data) or error not in "01":
        failures.append(f"{kind} of {address:03x} in {phase} unknown")
    elif error != "0":
        failures.append(f"{kind} of {address:03x} in {phase} ended with pslverr")
    elif address == ADDRESS_ID and int(data, 16) != ID_VALUE:
        failures.append(f"ID read {data} in {phase}")
    elif address == ADDRESS_STATUS and not int(data, 16) & 1:
        failures.append(f"init_done clear in {phase}")

# ---------------------------------------------------------------- data words
print()
words = re.search(r"^data errors (\d+) ack words (\d+) grant words (\d+)$", output, re.M)
if words is None:
    fail("no data word result")
data_errors, ack_words, grant_words = (int(value) for value in words.groups())
print(f"valid words: ack_event {ack_words}, tx_grant {grant_words}, with an unknown bit {data_errors}")
if data_errors:
    failures.append(f"{data_errors} valid words holding X")
if ack_words == 0 or grant_words == 0:
    failures.append("no ack event or no grant seen valid")
if "timeout" in output:
    failures.append("a ready never came, see simulate.log")
for at, counts in DATA_LINE.findall(output):
    print(f"unknown data bits while idle at {int(at) / 1000:.0f} ns: {counts}")
print(f"time: parse and models {compile_started - started:.0f} s, compile "
      f"{simulate_started - compile_started:.0f} s, simulation {finished - simulate_started:.0f} s")

for failure in failures:
    print(f"error: {failure}")
if failures:
    fail(f"{len(failures)} errors")
print(f"PASS: reset_xcheck: no unknown control output in {len(PHASES)} phases")
