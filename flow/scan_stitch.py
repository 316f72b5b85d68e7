import os
import re
import sys

import odb
from openroad import Design, Tech

CHAINS = 8
STRIP_ROWS = 4
GROUP_STRIP_UM = 10
TILE_FLOPS = 16
TILE_UM = 20


def fail(message):
    sys.exit(f"scan_stitch: FAIL {message}")


def setting(name):
    value = os.environ.get(name)
    if not value:
        fail(f"environment variable {name} is not set")
    return value


in_odb = setting("IN_ODB")
out_odb = setting("OUT_ODB")
report_path = setting("REPORT")
chain_list_path = os.environ.get("CHAIN_LIST") or os.path.join(os.path.dirname(report_path) or ".", "scan_chains.txt")
if not os.path.isfile(in_odb):
    fail(f"missing input {in_odb}")

tech = Tech()
design = Design(tech)
design.readDb(in_odb)
block = design.getBlock()
if block is None:
    fail(f"{in_odb} holds no block")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return bterm, net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def source_of(net):
    # Walk back through buffers and inverters to the first cell or port that is not one
    while net is not None:
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return net.getBTerms()[0]
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) or single_input(inst) is None:
            return iterm
        net = single_input(inst).getNet()
    return None


# SCAN FLOPS
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if plain:
    fail(f"{len(plain)} flops were not swapped to scan flops, first {plain[0]}")
flops = [inst for inst in block.getInsts() if re.fullmatch(r"SDFHx\d+_ASAP7_75t_\w+", inst.getMaster().getName())]
if len(flops) < CHAINS:
    fail(f"{len(flops)} scan flops found")
unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} scan flops are not placed, first {unplaced[0]}")

# RESET SYNCHRONISER
# The first stage must be followed by the second one, so that it never drives scan_out or a third flop.
sync_flops = [inst for inst in flops if "u_reset_sync" in inst.getName()]
first_stage = [inst for inst in sync_flops
               if isinstance(source_of(inst.findITerm("D").getNet()), odb.dbBTerm)
               and source_of(inst.findITerm("D").getNet()).getName() == "rst_n"]
if len(first_stage) != 1:
    fail(f"{len(first_stage)} reset synchroniser first stages found, 1 expected")
first_stage = first_stage[0]
second_stage = [inst for inst in sync_flops
                if isinstance(source_of(inst.findITerm("D").getNet()), odb.dbITerm)
                and source_of(inst.findITerm("D").getNet()).getInst() == first_stage]
if len(second_stage) != 1:
    fail(f"{len(second_stage)} reset synchroniser second stages found, 1 expected")
second_stage = second_stage[0]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# ORDER BY CLOCK NET
# Flops on one clock net see the same insertion delay once the clock tree is built, so a link between
# two of them needs no hold delay cell. The chain therefore takes the flops net by net. A net with more
# than TILE_FLOPS flops is cut into square tiles, which keeps the chain short where one net spreads over
# much of the die.
dbu = block.getDbUnitsPerMicron()
rows = list(block.getRows())
if not rows:
    fail("the block has no rows")
strip_height = STRIP_ROWS * rows[0].getSite().getHeight()
group_strip_height = GROUP_STRIP_UM * dbu
tile_size = TILE_UM * dbu


def clock_net(inst):
    net = inst.findITerm("CLK").getNet()
    return net.getName() if net is not None else ""


units = [[inst] for inst in flops if inst not in (first_stage, second_stage)]
units.append([first_stage, second_stage])
by_net = {}
for unit in units:
    by_net.setdefault(clock_net(unit[0]), []).append(unit)
groups = []
for net_name in sorted(by_net):
    members = by_net[net_name]
    if sum(len(unit) for unit in members) <= TILE_FLOPS:
        groups.append(members)
        continue
    tiles = {}
    for unit in members:
        x, y = centre(unit[0])
        tiles.setdefault((int(x // tile_size), int(y // tile_size)), []).append(unit)
    groups.extend(tiles[key] for key in sorted(tiles))


def centroid(group):
    points = [centre(unit[0]) for unit in group]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def serpentine(items, height, downward, leftward):
    # items are (x, y, payload), swept in strips of the given height
    edge = max(item[1] for item in items) if downward else min(item[1] for item in items)
    strips = {}
    for item in items:
        strips.setdefault(int(abs(item[1] - edge) // height), []).append(item)
    order = []
    for k, strip in enumerate(sorted(strips)):
        order.extend(sorted(strips[strip], key=lambda item: item[0], reverse=leftward != bool(k % 2)))
    return [item[2] for item in order]


# Groups are swept from the north edge down, so chain 0 starts next to the scan pins
sequence = serpentine([(*centroid(group), group) for group in groups], group_strip_height, True, False)

# Inside a group the sweep starts at whichever corner is nearest the end of the previous group
ordered = []
last_point = None
for k, group in enumerate(sequence):
    items = [(*centre(unit[0]), unit) for unit in group]
    following = centroid(sequence[k + 1]) if k + 1 < len(sequence) else None
    best = None
    for downward in (False, True):
        for leftward in (False, True):
            order = serpentine(items, strip_height, downward, leftward)
            first, last = centre(order[0][0]), centre(order[-1][-1])
            cost = (distance(last_point, first) if last_point else 0) + (distance(last, following) if following else 0)
            if best is None or cost < best[0]:
                best = (cost, order)
    ordered.extend(best[1])
    last_point = centre(best[1][-1][-1])

# CUT INTO CHAINS
total = len(flops)
sizes = [total // CHAINS + (1 if i >= CHAINS - total % CHAINS else 0) for i in range(CHAINS)]
chains = [[] for _ in range(CHAINS)]
current = 0
pending = list(ordered)
while pending:
    room = sizes[current] - len(chains[current])
    if room == 0:
        current += 1
        continue
    pick = 0
    # A pair that does not fit the last place of a chain waits for the next chain
    if len(pending[0]) > room:
        pick = next((k for k, unit in enumerate(pending) if len(unit) <= room), None)
        if pick is None:
            fail("cannot balance the chains around the reset synchroniser")
    chains[current].extend(pending.pop(pick))

# CHAIN ENDS
# scan_out must be known after reset in mission mode, so each chain ends on the valid flag nearest its end.
# Synthesis marks a synchronous reset or set with $_SDFF_ or $_SDFFE_ in the name, but it also finds such
# a pattern in logic that the reset never reaches. R09 left three chains ending on $_SDFFCE_ tail counts,
# and a trial of this stage left one on a record bit, which is unknown after reset. Every valid flag is reset.
def resets(inst):
    return re.search(r"valid.*\$_SDFFE?_", inst.getName()) is not None


for chain in chains:
    reset_flop = next((k for k in range(len(chain) - 1, -1, -1) if resets(chain[k])), None)
    if reset_flop is not None:
        chain.append(chain.pop(reset_flop))

# A chain with no such flop swaps its last flop with the nearest one in another chain
for chain in chains:
    if resets(chain[-1]):
        continue
    x, y = centre(chain[-1])
    candidates = [(abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y), j, k)
                  for j, other in enumerate(chains) for k, inst in enumerate(other[:-1])
                  if resets(inst) and other is not chain]
    if candidates:
        _, j, k = min(candidates)
        chain[-1], chains[j][k] = chains[j][k], chain[-1]

# CHAIN HEADS
# scan_in keeps a core link budget on clk in mission mode and a zero hold budget in shift. A chain that
# starts on a register behind the AXI clock gate needs delay cells for the shift hold, and those broke
# the mission-mode budget on the later tree of the gated design (X11: -104.6 ps on aclk at the head of
# chain 7, X13: -53.4 ps). Each chain therefore starts on the first register of its own that is clocked
# from clk without passing the AXI clock gate.
AXI_CLOCK_GATE = "u_aclk_gate.u_cell"


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet()
    domain = "clk"
    for _ in range(64):
        if net is None:
            return "none"
        if any(bterm.getName() == "clk" for bterm in net.getBTerms()):
            return domain
        iterm = driver(net)
        if iterm is None:
            return "none"
        cell = iterm.getInst()
        master = cell.getMaster().getName()
        if cell.getName() == AXI_CLOCK_GATE:
            domain = "aclk"
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV)", master) and single_input(cell) is not None:
            net = single_input(cell).getNet()
        else:
            return "none"
    return "none"


if block.findInst(AXI_CLOCK_GATE) is None:
    fail(f"no AXI clock gate {AXI_CLOCK_GATE}")
moved_heads = 0
for i, chain in enumerate(chains):
    if clock_domain(chain[0]) == "clk":
        continue
    pick = next((k for k in range(1, len(chain) - 1)
                 if clock_domain(chain[k]) == "clk" and chain[k] not in (first_stage, second_stage)), None)
    if pick is None:
        fail(f"chain {i} holds no register on clk outside the reset synchroniser to start on")
    chain.insert(0, chain.pop(pick))
    moved_heads += 1

# SCAN ENABLE
_, scan_enable = port_net("scan_en")
gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
for inst in flops + gates:
    iterm = inst.findITerm("SE")
    if iterm is None:
        fail(f"{inst.getName()} has no SE pin")
    if iterm.getNet() != scan_enable:
        iterm.disconnect()
        iterm.connect(scan_enable)

# STITCH
for i, chain in enumerate(chains):
    scan_in, previous = port_net(f"scan_in[{i}]")
    loads = [iterm for iterm in previous.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        buffered = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()][0].getNet()
        if buffered is not None:
            previous = buffered
    elif loads:
        fail(f"scan_in[{i}] already drives {loads[0].getInst().getName()}")

    for position, inst in enumerate(chain):
        scan_input = inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        output = inst.findITerm("QN")
        previous = output.getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"scan_chain{i}_{position}")
            output.connect(previous)

    # The RTL ties scan_out low, through a port buffer or straight from a tie cell or constant net
    scan_out, out_net = port_net(f"scan_out[{i}]")
    tie = driver(out_net)
    tie_master = tie.getInst().getMaster().getName() if tie else ""
    if tie and tie_master.startswith("BUF"):
        buffer_input = single_input(tie.getInst())
        source = driver(buffer_input.getNet()) if buffer_input.getNet() else None
        if source is not None and not source.getInst().getMaster().getName().startswith("TIE"):
            fail(f"scan_out[{i}] is buffered from {source.getInst().getName()}, not from a constant")
        buffer_input.disconnect()
        buffer_input.connect(previous)
    elif tie is None or tie_master.startswith("TIE"):
        scan_out.disconnect()
        scan_out.connect(previous)
        if tie is not None and len(out_net.getITerms()) == 1:
            odb.dbInst.destroy(tie.getInst())
        if not out_net.getITerms() and not out_net.getBTerms():
            odb.dbNet.destroy(out_net)
    else:
        fail(f"scan_out[{i}] is driven by {tie.getInst().getName()}, not by a constant")

# CHECKS
lengths = [len(chain) for chain in chains]
if max(lengths) - min(lengths) > 1:
    fail(f"chain lengths {lengths} differ by more than one")
if sum(lengths) != total or len({inst.getName() for chain in chains for inst in chain}) != total:
    fail("chains do not hold every scan flop exactly once")
unreset_ends = [i for i, chain in enumerate(chains) if not resets(chain[-1])]
head_domains = [clock_domain(chain[0]) for chain in chains]
for i, domain in enumerate(head_domains):
    if domain != "clk":
        fail(f"chain {i} starts on {chains[i][0].getName()}, clocked from {domain}, not clk")
for i, chain in enumerate(chains):
    if chain[-1] == first_stage:
        fail(f"chain {i} ends on the reset synchroniser's first stage")
    if first_stage in chain and chain[chain.index(first_stage) + 1] != second_stage:
        fail(f"chain {i} separates the reset synchroniser's two stages")

links = [(a, b) for chain in chains for a, b in zip(chain, chain[1:])]
shared = sum(1 for a, b in links if clock_net(a) == clock_net(b))
share = 100.0 * shared / len(links)

# REPORT
wires = [sum(distance(centre(a), centre(b)) for a, b in zip(chain, chain[1:])) / dbu for chain in chains]
with open(report_path, "w") as report:
    report.write(f"scan_flops {total}\n")
    report.write(f"clock_gates_on_scan_en {len(gates)}\n")
    report.write(f"reset_sync_first_stage {first_stage.getName()}\n")
    report.write(f"chains_ending_without_reset {len(unreset_ends)}\n")
    report.write(f"chain_heads_moved_onto_clk {moved_heads}\n")
    for i, chain in enumerate(chains):
        report.write(f"chain {i} length {len(chain)} wire_um {wires[i]:.0f} first {chain[0].getName()} ({head_domains[i]}) "
                     f"last {chain[-1].getName()}\n")
    report.write(f"links_on_one_clock_net {shared} of {len(links)} ({share:.1f}%)\n")
    report.write(f"chain_wire_um {sum(wires):.0f}\n")
with open(chain_list_path, "w") as chain_list:
    for i, chain in enumerate(chains):
        for position, inst in enumerate(chain):
            chain_list.write(f"{i} {position} {inst.getName()}\n")

design.writeDb(out_odb)
print(f"scan_stitch: {total} scan flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
      f"{len(gates)} clock gates on scan_en")
print(f"scan_stitch: every chain starts on clk, {moved_heads} heads moved there")
print(f"scan_stitch: {share:.1f}% of chain links on one clock net, {sum(wires):.0f} um of chain wire")
print(f"scan_stitch: wrote {report_path} and {chain_list_path}")
