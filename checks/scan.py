import argparse
import collections
import os
import re
import subprocess
import sys

import netlist

CHAINS = 16
PATTERN = 96                    # bits shifted into each chain after its fill
MARKER = 32                     # first bit of the marker: eight ones, then the chain number in eight bits


def read_listed(path):
    chains = {}
    problems = []
    current = None
    for number, line in enumerate(open(path), 1):
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)(.*)$", line)
        flop = re.match(r"\s+(rising|falling) (\S+)\s*$", line)
        if header:
            current = int(header[1])
            chains[current] = {"clock": header[2], "length": int(header[3]), "flops": [], "edges": []}
        elif flop and current is not None:
            chains[current]["flops"].append(flop[2].replace("\\", ""))
            chains[current]["edges"].append(flop[1])
        elif line.strip():
            problems.append(f"{os.path.basename(path)} line {number} is not understood: {line.strip()[:60]}")
    for chain, data in chains.items():
        if data["length"] != len(data["flops"]):
            problems.append(f"chain {chain}: the header gives {data['length']} flops and {len(data['flops'])} are listed")
    return chains, problems


def trace_chains(path):
    """Each chain as the netlist wires it: scan_in[i], the flops whose SI it reaches, scan_out[i]."""
    instances = netlist.read_netlist(path)
    ports = netlist.read_ports(path)
    cells = netlist.liberty_cells({instance.cell for instance in instances})
    loads = collections.defaultdict(list)
    drivers = {}
    for instance in instances:
        kind, pins, _ = cells.get(instance.cell, ("physical", {}, ""))
        for pin, net in instance.pins.items():
            if pins.get(pin, ("", ""))[0] == "output":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    output_ports = {name for name, direction in ports.items() if direction == "output"}

    def clock_port(instance):
        net = instance.pins.get("CLK")
        for _ in range(100):
            if net in ports:
                return net
            if net not in drivers:
                return None
            driver, _ = drivers[net]
            passing = netlist.buffer_pins(cells[driver.cell])
            if cells[driver.cell][0] == "gate":
                net = driver.pins.get("CLK")
            elif passing:
                net = driver.pins[passing[0]]
            else:
                return None
        return None

    def next_stops(net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters, with their inversion."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in output_ports and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for instance, pin in loads.get(net, []):
                cell = cells.get(instance.cell)
                if cell is None:
                    continue
                if cell[0] == "flop" and pin == "SI":
                    found.append(("flop", instance, inverted))
                    continue
                passing = netlist.buffer_pins(cell)
                if passing and pin == passing[0]:
                    queue.append((instance.pins.get(passing[1]), inverted != passing[2]))
        return found

    traced = {}
    problems = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if start not in ports:
            continue
        flops, edges, inversions, clocks = [], [], 0, set()
        stops = next_stops(start)
        end = None
        while True:
            if len(stops) != 1:
                problems.append(f"chain {chain}: after {len(flops)} flops the scan path reaches {len(stops)} scan inputs or outputs")
                break
            kind, where, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                end = where
                break
            if where.name in flops:
                problems.append(f"chain {chain}: loops back to {where.name}")
                break
            flops.append(where.name)
            edges.append("falling" if cells[where.cell][2].startswith("!") else "rising")
            clocks.add(clock_port(where))
            output = "QN" if "QN" in where.pins else "Q"
            inversions += output == "QN"
            stops = next_stops(where.pins[output])
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: runs from scan_in[{chain}] to {end}")
        traced[chain] = {"flops": flops, "edges": edges, "inverted": inversions % 2 == 1, "clocks": clocks, "end": end}

    flops = [instance for instance in instances if cells.get(instance.cell, ("",))[0] == "flop"]
    chained = {flop for data in traced.values() for flop in data["flops"]}
    outside = sorted(flop.name for flop in flops if "SI" in flop.pins and flop.name not in chained)
    plain = sorted(flop.name for flop in flops if "SI" not in flop.pins)
    return traced, problems, outside, plain


def stream_bit(chain, index):
    if index >= PATTERN:
        return 0
    if MARKER <= index < MARKER + 8:
        return 1
    if MARKER + 8 <= index < MARKER + 16:
        return (chain >> (7 - (index - MARKER - 8))) & 1
    return (index // 2) % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snapshot", default="build/checks/snapshot", help="final netlist, chain list and their sources")
    parser.add_argument("--chains", help="chain list, by default the snapshot's")
    parser.add_argument("--simulator", default="tools/gate_sim.sh --top scan_harness", help="runs checks/scan_harness.sv on the netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    chains = args.chains or os.path.join(args.snapshot, "scan_chains.txt")
    netlist_path = os.path.join(args.snapshot, "7_final.v")
    listed, problems = read_listed(chains)
    traced, trace_problems, outside, plain = trace_chains(netlist_path)
    problems += trace_problems

    # LISTED AGAINST TRACED
    for chain in sorted(set(traced) | set(listed)):
        if chain not in listed:
            problems.append(f"chain {chain}: wired in the netlist ({len(traced[chain]['flops'])} flops) but not listed")
            continue
        if chain not in traced:
            problems.append(f"chain {chain}: listed but the netlist has no scan_in[{chain}]")
            continue
        mine, theirs = traced[chain], listed[chain]
        if mine["flops"] != theirs["flops"]:
            first = next((index for index, pair in enumerate(zip(mine["flops"], theirs["flops"])) if pair[0] != pair[1]),
                         min(len(mine["flops"]), len(theirs["flops"])))
            problems.append(f"chain {chain}: the netlist has {len(mine['flops'])} flops and the list {len(theirs['flops'])}, "
                            f"first difference at position {first}")
        if mine["clocks"] != {theirs["clock"]}:
            problems.append(f"chain {chain}: listed on {theirs['clock']}, its flops are clocked from {', '.join(sorted(map(str, mine['clocks'])))}")
        edges = theirs["edges"]
        if edges and (edges[0] == "falling" or edges[-1] == "falling"):
            problems.append(f"chain {chain}: a falling-edge flop at its head or tail has half a shift cycle")

    # SHIFT RUN
    expected = {}
    for chain in range(CHAINS):
        if chain in listed and chain in traced:
            expected[chain] = (listed[chain]["edges"].count("rising"), traced[chain]["inverted"])
    longest = max([data[0] for data in expected.values()] + [len(data["flops"]) for data in traced.values()] + [1])
    cycles = longest + PATTERN + 16
    stream_path = os.path.join(args.work, "stream.txt")
    with open(stream_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stream_bit(chain, cycle)) for chain in reversed(range(CHAINS))) + "\n")
    log_path = os.path.join(args.work, "shift.log")
    result = subprocess.run(args.simulator.split() + ["--snapshot", args.snapshot, "--log", log_path, "--", f"+stream={stream_path}",
                                                      f"+cycles={cycles}"], timeout=1800)
    outputs = {}
    for line in open(log_path):
        found = re.match(r"SCAN (\d+) ([01]{16})$", line.strip())
        if found:
            outputs[int(found[1])] = found[2][::-1]
    if result.returncode or "SCAN DONE" not in open(log_path).read() or len(outputs) != cycles:
        problems.append(f"the shift run ended with code {result.returncode} after {len(outputs)} of {cycles} cycles ({log_path})")

    # ARRIVAL
    rows = []
    for chain in range(CHAINS):
        sent = [stream_bit(chain, index) for index in range(PATTERN)]
        seen = [int(outputs[cycle][chain]) if cycle in outputs else -1 for cycle in range(cycles)]
        measured = "none"
        for delay in range(1, cycles - PATTERN + 1):
            for inverted in (False, True):
                if all(seen[delay + index] == sent[index] ^ inverted for index in range(PATTERN)):
                    measured = (delay, inverted)
                    break
            if measured != "none":
                break
        if chain in expected:
            delay, inverted = expected[chain]
            ok = measured == (delay, inverted)
            if not ok:
                problems.append(f"chain {chain}: expected after {delay} cycles{' inverted' if inverted else ''}, "
                                f"arrived {'never' if measured == 'none' else f'after {measured[0]} cycles' + (' inverted' if measured[1] else '')}")
            want = f"{delay} {'inv' if inverted else 'true'}"
        else:
            ok, want = False, "-"
        got = "none" if measured == "none" else f"{measured[0]} {'inv' if measured[1] else 'true'}"
        clock = listed[chain]["clock"] if chain in listed else "-"
        flops = len(traced[chain]["flops"]) if chain in traced else 0
        rows.append(f"{chain:>5}  {clock:<5}{len(listed.get(chain, {}).get('flops', [])):>7}{flops:>8}  {want:<10}{got:<10}{'ok' if ok else 'FAIL'}")

    verdict = "PASS" if not problems else "FAIL"
    if outside:
        problems.append(f"{len(outside)} scan flops sit in no chain")
    lines = [f"Scan shift of {netlist_path} with the chains of {chains}", "",
             "scan_en and test_mode high, clk, pclk and tck at 100 MHz. The pattern is 0011 repeated with a marker",
             "(eight ones and the chain number) and must leave scan_out[i] after exactly the chain's rising-edge flops.", "",
             "chain  clock listed  traced  expected  arrived",
             *rows, "",
             f"scan flops outside every chain: {len(outside)}"]
    lines += [f"  {name}" for name in outside[:40]]
    lines += ["", f"flops with no scan input: {len(plain)}"]
    lines += [f"  {name}" for name in plain[:40]]
    lines += ["", "Problems" if problems else "No problems"] + [f"  {problem}" for problem in problems]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(len(data["flops"]) for data in listed.values())
    good = CHAINS - sum(1 for row in rows if row.endswith("FAIL"))
    print(f"CHECK scan {verdict} {good} of {CHAINS} chains shift exactly ({total} listed flops), {len(problems)} problems")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK scan FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
