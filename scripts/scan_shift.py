#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of every chain of a netlist
# ============================================================================

import argparse
import os
import re
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "tb", "gate"))
import gatesim

CHAINS     = 8
PCLK_CHAIN = 7
TESTBENCH  = os.path.join(REPOSITORY, "tb", "gate", "scan_shift_tb.sv")

CHAIN_LINE  = re.compile(r"^(\d+)\s+(\S+)\s*$")
RESULT_LINE = re.compile(r"^chain (\d+) length (\d+) invert (\d+) cycles (\d+) compared (\d+) "
                         r"mismatches (\d+) unknown (\d+) first_known (-?\d+) first_bad (-?\d+)$",
                         re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/mrt/6_final.v")
parser.add_argument("chains", nargs="?", default="build/mrt/scan_chains.txt")
parser.add_argument("--platform", default="build/platform/asap7")
parser.add_argument("--workdir", default="build/gatesim/scan_shift")
parser.add_argument("--extra", type=int, default=256, help="bits shifted past the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
parser.add_argument("--corrupt", choices=("swap", "cut"),
                    help="check a copy with one link of a chain swapped or cut")
parser.add_argument("--corrupt-chain", type=int, default=3)
args = parser.parse_args()


def fail(message):
    print(f"FAIL: scan_shift: {message}")
    sys.exit(1)


# ---------------------------------------------------------------- chain list
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing chain list {path}")
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            if not line.strip():
                continue
            match = CHAIN_LINE.match(line)
            if match is None:
                fail(f"unparsed line {number} of {path}: {line.rstrip()}")
            chains.setdefault(int(match.group(1)), []).append(gatesim.plain(match.group(2)))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


# ---------------------------------------------------------------- bad copy
def corrupt_netlist(netlist_path, chains, mode, chain, workdir):
    """Copy of the netlist with one link of a chain swapped or cut."""
    with open(netlist_path) as source:
        text = source.read()
    flops = chains[chain]
    index = len(flops) // 2
    first, second = flops[index], flops[index + 1]
    if mode == "swap":
        first_net = gatesim.pin_net(text, first, "SI")
        second_net = gatesim.pin_net(text, second, "SI")
        text = gatesim.set_pin(text, first, "SI", second_net)
        text = gatesim.set_pin(text, second, "SI", first_net)
        print(f"corrupt: SI of {first} and {second} (chain {chain}, flops {index} and {index + 1}) swapped")
    else:
        text = gatesim.set_pin(text, first, "SI", "1'b0")
        print(f"corrupt: SI of {first} (chain {chain}, flop {index}) tied to 0")
    path = os.path.join(workdir, f"corrupt_{mode}.v")
    with open(path, "w") as copy:
        copy.write(text)
    return path


# ---------------------------------------------------------------- chain structure
def check_links(netlist, chain, flops):
    """Links of one chain through buffers and inverters, and its inversion count."""
    inversions = 0
    source = ("port", f"scan_in[{chain}]", None)
    for index, name in enumerate(flops):
        if name not in netlist.instances:
            return None, f"flop {index} ({name}) not in the netlist"
        cell, pins = netlist.instances[name]
        if not gatesim.SCAN_FLOP.match(cell):
            return None, f"flop {index} ({name}) is a {cell}"
        enable = netlist.trace_back(pins.get("SE", ""))
        if enable[:2] != ("port", "scan_en") or enable[3] % 2:
            return None, f"SE of flop {index} ({name}) is not scan_en"
        found = netlist.trace_back(pins.get("SI", ""))
        if found[:3] != source:
            return None, f"SI of flop {index} ({name}) comes from {found[1]} {found[2] or ''}".rstrip()
        inversions += found[3]
        output = "QN" if "QN" in pins else "Q"
        inversions += output == "QN"
        source = ("instance", name, output)
    found = netlist.trace_back(f"scan_out[{chain}]")
    if found[:3] != source:
        return None, f"scan_out[{chain}] comes from {found[1]} {found[2] or ''}".rstrip()
    return (inversions + found[3]) % 2, "ok"


# ---------------------------------------------------------------- main
started = time.time()
try:
    gatesim.require_tools("iverilog", "vvp", "yosys")
    for path in (TESTBENCH, args.netlist):
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(args.workdir, exist_ok=True)
    chains = read_chains(args.chains)

    netlist_path = args.netlist
    if args.corrupt:
        netlist_path = corrupt_netlist(args.netlist, chains, args.corrupt, args.corrupt_chain, args.workdir)

    netlist = gatesim.Netlist(netlist_path)
    models = gatesim.all_models(args.platform, args.workdir, netlist)
    netlist.build_drivers()

    listed = {name for flops in chains.values() for name in flops}
    scan_flops = {name for cell, names in netlist.by_cell.items() if gatesim.SCAN_FLOP.match(cell)
                  for name in names}
    repeated = sum(len(flops) for flops in chains.values()) - len(listed)
    unlisted = sorted(scan_flops - listed)

    parity = {}
    links = {}
    for chain in range(CHAINS):
        parity[chain], links[chain] = check_links(netlist, chain, chains[chain])

    # A broken chain is still shifted, with the parity of its flops alone, so
    # the simulation shows how the break looks at scan_out.
    plusargs = [f"+seed={args.seed}", f"+extra={args.extra}"]
    for chain in range(CHAINS):
        invert = parity[chain] if parity[chain] is not None else len(chains[chain]) % 2
        plusargs += [f"+length{chain}={len(chains[chain])}", f"+invert{chain}={invert}"]

    compile_started = time.time()
    image = os.path.join(args.workdir, "scan_shift.vvp")
    gatesim.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", TESTBENCH, netlist_path] + models,
                os.path.join(args.workdir, "compile.log"), 1800)
    simulate_started = time.time()
    output = gatesim.run(["vvp", "-n", image] + plusargs, os.path.join(args.workdir, "simulate.log"),
                         args.timeout)
    finished = time.time()
except gatesim.GateSimError as error:
    fail(str(error))

if "scan shift done" not in output:
    fail(f"simulation did not finish, see {args.workdir}/simulate.log")
results = {int(match[0]): [int(value) for value in match[1:]] for match in RESULT_LINE.findall(output)}
if sorted(results) != list(range(CHAINS)):
    fail(f"no result for every chain in {args.workdir}/simulate.log")

# ---------------------------------------------------------------- report
print(f"netlist {netlist_path}")
print(f"chains  {args.chains}")
print()
print(f"{'chain':>5} {'clock':>5} {'length':>6} {'invert':>6} {'compared':>8} {'mismatch':>8} "
      f"{'unknown':>7} {'first':>5}  {'links':<6} result")
failures = 0
for chain in range(CHAINS):
    length, invert, cycles, compared, mismatches, unknown, first_known, first_bad = results[chain]
    passed = (parity[chain] is not None and mismatches == 0 and unknown == 0
              and first_known == length and compared == cycles - length)
    failures += not passed
    clock = "pclk" if chain == PCLK_CHAIN else "clk"
    print(f"{chain:>5} {clock:>5} {length:>6} {invert:>6} {compared:>8} {mismatches:>8} "
          f"{unknown:>7} {first_known:>5}  {'ok' if parity[chain] is not None else 'broken':<6} "
          f"{'PASS' if passed else 'FAIL'}")
for chain in range(CHAINS):
    if parity[chain] is None:
        print(f"chain {chain}: {links[chain]}")
    if results[chain][7] >= 0:
        print(f"chain {chain}: first wrong or unknown bit at sample {results[chain][7]}")
print()
print(f"scan flops {len(scan_flops)}, listed {len(listed)}, listed twice {repeated}, "
      f"not listed {len(unlisted)}")
for name in unlisted[:10]:
    print(f"not on a chain: {name}")
print(f"time: parse and models {compile_started - started:.0f} s, compile "
      f"{simulate_started - compile_started:.0f} s, simulation {finished - simulate_started:.0f} s")

if repeated or unlisted:
    failures += 1
if failures:
    fail(f"{failures} chain or list errors")
print(f"PASS: scan_shift: {CHAINS} chains, {len(listed)} flops shifted")
