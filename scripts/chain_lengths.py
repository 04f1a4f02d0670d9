#!/usr/bin/env python3
"""Traces the eight scan chains through the top and lane netlists and compares their lengths."""

import argparse
import math
import re
import sys

sys.dont_write_bytecode = True
import netlist  # noqa: E402

SCAN_FLOP = r"sg13g2_sdf\w+"
LOCKUP = r"sg13g2_dllrq_1"
PASSING = r"sg13g2_(buf_\d+|dlygate\w+|clkbuf\w*)"
MUX = r"sg13g2_mux2_\d+"
INVERTER = r"sg13g2_inv_\d+"
PAD_IN = r"sg13g2_IOPadIn"
PAD_OUT = r"sg13g2_IOPadOut\w+"
LANE = "tracker_lane"
CHAINS = 8
LANE_SEGMENTS = 4
SPREAD = 0.02


class Broken(Exception):
    pass


def test_mode_nets(design):
    """Nets that carry test_mode from its pad, through buffers and inverters, with their inversions."""
    pads = [instance for instance, pin in design.loads.get(design.find("test_mode"), [])
            if instance and re.fullmatch(PAD_IN, design.cells[instance])]
    if len(pads) != 1:
        raise Broken(f"test_mode reaches {len(pads)} input pads")
    found = {}
    pending = [(design.net(pads[0], "p2c"), 0)]
    while pending:
        net, inversions = pending.pop()
        if net is None or net in found:
            continue
        found[net] = inversions % 2
        for instance, pin in design.loads.get(net, []):
            if not instance:
                continue
            master = design.cells[instance]
            if re.fullmatch(PASSING, master):
                pending.append((design.net(instance, "X"), inversions))
            elif re.fullmatch(INVERTER, master):
                pending.append((design.net(instance, "Y"), inversions + 1))
    return found


def test_input(design, mux):
    """The input of a mux that test_mode selects, or None where test_mode does not drive its select."""
    select = design.net(mux, "S")
    if select not in design.test_mode:
        return None
    return "A0" if design.test_mode[select] else "A1"


def endpoints(design, net, through_mux):
    """Scan pins reached from a net through buffers, delay cells, inverters and, if asked, the input
    of a mux that test_mode selects.

    Each comes with the number of inversions on the way (the repair turns some buffers into
    inverter pairs)."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if (net, inversions % 2) in seen:
            continue
        seen.add((net, inversions % 2))
        for instance, pin in design.loads.get(net, []):
            if instance == "":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            master = design.cells[instance]
            if re.fullmatch(PASSING, master) or (through_mux and re.fullmatch(MUX, master)
                                                 and pin == test_input(design, instance)):
                following = design.net(instance, "X")
                if following:
                    pending.append((following, inversions))
            elif re.fullmatch(INVERTER, master):
                following = design.net(instance, "Y")
                if following:
                    pending.append((following, inversions + 1))
            elif re.fullmatch(SCAN_FLOP, master) and pin == "SCD":
                found.append(("flop", instance, inversions))
            elif re.fullmatch(LOCKUP, master) and pin == "D":
                found.append(("latch", instance, inversions))
            elif master == LANE and pin.startswith("scan_in["):
                found.append(("lane", instance, pin, inversions))
            elif re.fullmatch(PAD_OUT, master) and pin == "c2p":
                if re.fullmatch(r"res_data\[[0-7]\]", pad_port(design, instance) or ""):
                    found.append(("pad", instance, inversions))
    return found


def next_step(design, net, final_kinds):
    found = endpoints(design, net, through_mux=False)
    if not found:
        # the result pins take the chain outputs through the test mode mux
        found = [item for item in endpoints(design, net, through_mux=True) if item[0] in final_kinds]
    if len({item[:-1] for item in found}) != 1:
        names = ", ".join("/".join(item[1:-1]) for item in found) or "nothing"
        raise Broken(f"net {net} reaches {names}")
    return found[0][:-1], found[0][-1]


def trace_lane(lane, index, used):
    """Flops of lane segment index, from port scan_in[index] to port scan_out[index]."""
    net = lane.find(f"scan_in[{index}]")
    flops = []
    inversions = 0
    for _ in range(len(lane.cells) + 1):
        step, count = next_step(lane, net, ("port",))
        inversions += count
        kind = step[0]
        if kind == "port":
            if step[1] != f"scan_out[{index}]":
                raise Broken(f"lane segment {index} leaves on {step[1]}")
            return flops, inversions
        if kind == "flop":
            if step[1] in used:
                raise Broken(f"lane segment {index} meets {step[1]} a second time")
            used.add(step[1])
            flops.append(step[1])
            net = lane.net(step[1], "Q")
        elif kind == "latch":
            net = lane.net(step[1], "Q")
        else:
            raise Broken(f"lane segment {index} runs into {'/'.join(step[1:])}")
        if net is None:
            raise Broken(f"lane segment {index} ends at an open output of {step[1]}")
    raise Broken(f"lane segment {index} loops")


def pad_port(design, pad):
    net = design.net(pad, "pad")
    ports = [port for instance, port in design.loads.get(net, []) + design.drivers.get(net, []) if instance == ""]
    return ports[0] if ports else None


def trace_chain(top, chain, lane_segments, used):
    port = f"adc_data[{chain}]"
    pads = [instance for instance, pin in top.loads.get(top.find(port), [])
            if instance and re.fullmatch(PAD_IN, top.cells[instance])]
    if len(pads) != 1:
        raise Broken(f"{port} reaches {len(pads)} input pads")
    net = top.net(pads[0], "p2c")
    top_flops = 0
    lane_flops = 0
    latches = 0
    # A lockup latch must stand between a top flop and a lane segment, in either order.
    previous_owner = "pad"
    latch_since = False
    lane_seen = None
    inversions = 0
    for _ in range(len(top.cells) + 1):
        step, count = next_step(top, net, ("pad",))
        inversions += count
        kind = step[0]
        if kind == "flop":
            if step[1] in used:
                raise Broken(f"meets {step[1]} a second time")
            if previous_owner == "lane" and not latch_since:
                raise Broken(f"runs from {lane_seen} into {step[1]} with no lockup latch")
            used.add(step[1])
            top_flops += 1
            previous_owner = "top"
            latch_since = False
            net = top.net(step[1], "Q")
        elif kind == "latch":
            latches += 1
            latch_since = True
            net = top.net(step[1], "Q")
        elif kind == "lane":
            instance, pin = step[1], step[2]
            wanted = (f"u_lane{chain // LANE_SEGMENTS}", f"scan_in[{chain % LANE_SEGMENTS}]")
            if (instance, pin) != wanted:
                raise Broken(f"enters {instance}/{pin}, not {wanted[0]}/{wanted[1]}")
            if previous_owner == "top" and not latch_since:
                raise Broken(f"enters {instance} with no lockup latch after the last top flop")
            lane_seen = instance
            previous_owner = "lane"
            latch_since = False
            lane_flops += len(lane_segments[chain % LANE_SEGMENTS][0])
            inversions += lane_segments[chain % LANE_SEGMENTS][1]
            net = top.net(instance, pin.replace("scan_in", "scan_out"))
        elif kind == "pad":
            name = pad_port(top, step[1])
            if name != f"res_data[{chain}]":
                raise Broken(f"leaves on {name}, not res_data[{chain}]")
            if lane_seen is None:
                raise Broken("never enters a lane")
            if inversions % 2:
                raise Broken(f"inverts the data ({inversions} inverters)")
            return top_flops, lane_flops, latches
        else:
            raise Broken(f"runs into {'/'.join(step[1:])}")
        if net is None:
            raise Broken(f"ends at an open output of {step[1]}")
    raise Broken("loops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_netlist")
    parser.add_argument("lane_netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lengths", help="file that takes one line 'chain length' a chain")
    args = parser.parse_args()

    try:
        lane_module = netlist.read_verilog(args.lane_netlist).get(LANE)
        if lane_module is None:
            raise netlist.NetlistError(f"{args.lane_netlist} holds no module {LANE}")
        lane = netlist.Design(lane_module, netlist.masters_from(netlist.KIT_LEFS + args.lef))
        top = netlist.load(args.top_netlist, "calendula", args.lef, [lane_module])
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    try:
        top.test_mode = test_mode_nets(top)
        lane.test_mode = {}
    except Broken as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    lane_total = len(lane.instances_of(SCAN_FLOP))
    top_total = len(top.instances_of(SCAN_FLOP))
    print(f"scan flops: {top_total} in the top, {lane_total} in each lane")

    # lane segments
    lane_used = set()
    lane_segments = {}
    for index in range(LANE_SEGMENTS):
        try:
            lane_segments[index] = trace_lane(lane, index, lane_used)
        except Broken as error:
            failures.append(f"lane segment {index}: {error}")
    if len(lane_segments) != LANE_SEGMENTS:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("scan chain check failed")
        return 1
    print("lane segments: " + ", ".join(str(len(lane_segments[index][0])) for index in range(LANE_SEGMENTS)))
    if len(lane_used) != lane_total:
        failures.append(f"lane segments hold {len(lane_used)} of {lane_total} lane scan flops")

    # chains
    top_used = set()
    lengths = {}
    shortest = math.floor(top_total / CHAINS) + math.floor(lane_total / LANE_SEGMENTS)
    print(f"{'chain':>5}  {'top':>5}  {'lane':>5}  {'latches':>7}  {'length':>6}")
    for chain in range(CHAINS):
        try:
            top_flops, lane_flops, latches = trace_chain(top, chain, lane_segments, top_used)
        except Broken as error:
            failures.append(f"chain {chain}: {error}")
            print(f"{chain:>5}  broken")
            continue
        lengths[chain] = top_flops + lane_flops
        print(f"{chain:>5}  {top_flops:>5}  {lane_flops:>5}  {latches:>7}  {lengths[chain]:>6}")
        if lengths[chain] < shortest:
            failures.append(f"chain {chain}: {lengths[chain]} flops, at least {shortest} expected")
    if len(top_used) != top_total:
        failures.append(f"chains hold {len(top_used)} of {top_total} top scan flops")

    if lengths:
        longest = max(lengths.values())
        spread = longest - min(lengths.values())
        print(f"longest {longest}, spread {spread} flops, limit {SPREAD * longest:.1f}")
        if spread > SPREAD * longest:
            failures.append(f"chain lengths differ by {spread} flops, more than {SPREAD:.0%} of {longest}")
    if args.lengths and len(lengths) == CHAINS:
        with open(args.lengths, "w") as handle:
            for chain in range(CHAINS):
                handle.write(f"{chain} {lengths[chain]}\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("scan chain check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
