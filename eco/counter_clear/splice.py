import os
import sys

import odb

in_odb = os.environ["IN_ODB"]
out_odb = os.environ["OUT_ODB"]
report_path = os.environ["REPORT"]
touched_path = os.environ["TOUCHED_NETS"]
prefix = "eco_clear_"

db = odb.dbDatabase.create()
odb.read_db(db, in_odb)
block = db.getChip().getBlock()
report = open(report_path, "w")


def fail(message):
    sys.exit(f"splice: ERROR: {message}")


def register(name):
    # Flop names keep the RTL register with Yosys's type suffix, and brackets escaped
    for inst in block.getInsts():
        plain = inst.getName().replace("\\", "")
        if plain.startswith(name + "$_"):
            return inst
    fail(f"no register {name}")


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        fail(f"{inst.getName()} has no pin {name}")
    return iterm


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    fail(f"{inst.getName()} drives nothing")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def sequential(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fake"))


def repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB", "INV"))


# REGISTER OUTPUTS
# Every flop here is SDFHx1, whose only output is QN, so each net below carries the register inverted.
def inverted(name):
    inst = register(name)
    if not inst.getMaster().getName().startswith("SDFH"):
        fail(f"{name} is {inst.getMaster().getName()}, not an SDFH flop")
    return output_net(inst), inst


aw_word_n = [inverted(f"u_config.aw_word[{bit}]")[0] for bit in range(10)]
ar_word_n = [inverted(f"u_config.ar_word[{bit}]")[0] for bit in range(10)]
aw_held_n, aw_held = inverted("u_config.aw_held")
w_held_n, _ = inverted("u_config.w_held")
bvalid_n, _ = inverted("u_config.s_axi_bvalid")
strobe_n, _ = inverted("u_config.w_strobe[0]")
data_n, _ = inverted("u_config.w_data[0]")
axi_reset_n, _ = inverted("u_config.axi_reset")
aclk_edge_n, _ = inverted("aclken_q")
ar_held_n, ar_held = inverted("u_config.ar_held")
rvalid_n, _ = inverted("u_config.s_axi_rvalid")
bresp = register("u_config.s_axi_bresp[1]")
rresp = register("u_config.s_axi_rresp[1]")

# CORE RESET TREE
# The synchroniser's last stage drives rst through buffers and inverters. Each net of that tree is
# kept with its polarity (1 for rst, 0 for rst inverted).
sync = register("u_reset_sync.chain[1]")
reset_root = output_net(sync)
reset_tree = {reset_root.getName(): 1}
pending = [reset_root]
while pending:
    net = pending.pop()
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or not repeater(iterm.getInst()):
            continue
        out = output_net(iterm.getInst())
        if out.getName() not in reset_tree:
            flip = iterm.getInst().getMaster().getName().startswith("INV")
            reset_tree[out.getName()] = reset_tree[net.getName()] ^ flip
            pending.append(out)


def reset_entries(start_nets):
    """Gate pins where the reset tree enters the cones of these nets."""
    entries = {}
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net.getName() in seen or net.getName() in reset_tree:
            continue
        seen.add(net.getName())
        inst = driver(net)
        if inst is None or sequential(inst):
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            source = iterm.getNet()
            if source.getName() in reset_tree:
                key = (inst.getName(), iterm.getMTerm().getName())
                entries[key] = (iterm, reset_tree[source.getName()])
            stack.append(source)
    return entries


# COUNTER RESET INPUTS
counters = [inst for inst in block.getInsts() if inst.getName().startswith("u_config.counter")]
if len(counters) != 320:
    fail(f"found {len(counters)} counter flops, expected 320")

# Synthesis gave the counters leaf clock gates below the counters' own gate. Their enables hold the
# reset too, and an idle counter sees no clear unless they take it.
gates = {}
for flop in counters:
    net = pin(flop, "CLK").getNet()
    while True:
        inst = driver(net)
        if inst is None:
            fail(f"clock of {flop.getName()} has no gate")
        if inst.getMaster().getName().startswith("ICG"):
            gates[inst.getName()] = inst
            break
        net = pin(inst, "A").getNet()
config_gate = block.findInst("u_config_gate.u_cell")
if config_gate is None:
    fail("no instance u_config_gate.u_cell")
gates.pop(config_gate.getName(), None)
gate_enables = [pin(gate, "ENA").getNet() for gate in gates.values()]
counter_entries = reset_entries([pin(flop, "D").getNet() for flop in counters] + gate_enables)
enable_entries = reset_entries([pin(config_gate, "ENA").getNet()])
entries = dict(counter_entries)
entries.update(enable_entries)
report.write(f"counter_leaf_gates {len(gates)}\n")

# Every gate that takes the reset must feed counters alone, or the new net would clear other state
targets = {flop.getName() for flop in counters} | set(gates) | {config_gate.getName()}
for iterm, _ in entries.values():
    stack = [output_net(iterm.getInst())]
    seen = set()
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            if sequential(inst):
                if inst.getName() not in targets:
                    fail(f"{iterm.getInst().getName()} also reaches {inst.getName()}")
            else:
                stack.append(output_net(inst))

# NEW CELLS
added = []
lost = set()


def rewire(iterm, net):
    old = iterm.getNet()
    report.write(f"rewire {iterm.getInst().getName()}/{iterm.getMTerm().getName()} {old.getName()} -> {net.getName()}\n")
    lost.add(old.getName())
    iterm.disconnect()
    iterm.connect(net)



def cell(name, master_name, inputs, near):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    # Nets are named as the configuration's own, and cells carry the prefix. A net named as an
    # instance would make SPEF's node names ambiguous.
    net_name = f"u_config.{name}"
    if block.findNet(net_name) is not None:
        fail(f"net {net_name} exists already")
    inst = odb.dbInst_create(block, master, prefix + name)
    net = odb.dbNet_create(block, net_name)
    for pin_name, source in zip("ABCDE", inputs):
        pin(inst, pin_name).connect(source)
    pin(inst, "Y").connect(net)
    x = sum(item.getLocation()[0] for item in near) // len(near)
    y = sum(item.getLocation()[1] for item in near) // len(near)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    added.append(inst)
    report.write(f"add {inst.getName()} {master_name} {' '.join(n.getName() for n in inputs)}\n")
    return net


def flop(name):
    return register(name)


aw_flops = [flop(f"u_config.aw_word[{bit}]") for bit in range(10)]
ar_flops = [flop(f"u_config.ar_word[{bit}]") for bit in range(10)]

# WRITE DECODE
# aw_word is 0x004 with both channels held and no B response pending: write_perform at COUNTER_CONTROL
a = aw_word_n
write_high = cell("write_high", "AND5x1_ASAP7_75t_L", [a[9], a[8], a[7], a[6], a[5]], aw_flops)
write_low = cell("write_low", "AND4x1_ASAP7_75t_L", [a[4], a[3], a[1], a[0]], aw_flops)
write_held = cell("write_held", "NOR3x1_ASAP7_75t_L", [a[2], aw_held_n, w_held_n], aw_flops + [aw_held])
write_hit = cell("write_hit", "AND4x1_ASAP7_75t_L", [write_high, write_low, write_held, bvalid_n], aw_flops + [aw_held])

# CLEAR
# Bit 0 with its strobe, on the core edge that is also the aclk edge, and never while the AXI reset
# drops the held write. The pulse crosses about 130 um to the counters, hence the strong driver.
clear_data = cell("clear_data", "NOR3x1_ASAP7_75t_L", [strobe_n, data_n, aclk_edge_n], aw_flops + [aw_held])
clear = cell("clear_pulse", "AND3x4_ASAP7_75t_L", [write_hit, clear_data, axi_reset_n], aw_flops + [aw_held])

# RESET OR CLEAR
# One net takes over every reset input of the counters' cones and clock gate enables, and its inverse
# those that take the reset inverted.
high_pins = [iterm for iterm, polarity in entries.values() if polarity == 1]
low_pins = [iterm for iterm, polarity in entries.values() if polarity == 0]
if not high_pins:
    fail("the reset enters no counter cone")
reset_net = next(net for net in (block.findNet(name) for name in reset_tree) if reset_tree[net.getName()] == 1
                 and net.getName() == high_pins[0].getNet().getName())
counter_clear = cell("counter_clear", "OR2x4_ASAP7_75t_L", [clear, reset_net], [p.getInst() for p in high_pins])
nets = {1: counter_clear}
if low_pins:
    nets[0] = cell("counter_clear_n", "INVx2_ASAP7_75t_L", [counter_clear], [p.getInst() for p in low_pins])
for iterm, polarity in sorted(entries.values(), key=lambda item: (item[0].getInst().getName(), item[0].getMTerm().getName())):
    rewire(iterm, nets[polarity])

# WRITE RESPONSE
# A performed COUNTER_CONTROL write answers OKAY, so bresp[1] loads 0 for it.
write_miss = cell("write_miss", "INVx1_ASAP7_75t_L", [write_hit], [bresp])
bresp_d = pin(bresp, "D")
bresp_next = cell("bresp_next", "AND2x2_ASAP7_75t_L", [bresp_d.getNet(), write_miss], [bresp])
rewire(bresp_d, bresp_next)

# READ RESPONSE
# A read of COUNTER_CONTROL returns 0 with OKAY, so rresp[1] loads 0 for it.
r = ar_word_n
read_high = cell("read_high", "AND5x1_ASAP7_75t_L", [r[9], r[8], r[7], r[6], r[5]], ar_flops)
read_low = cell("read_low", "AND4x1_ASAP7_75t_L", [r[4], r[3], r[1], r[0]], ar_flops)
read_held = cell("read_held", "NOR2x1_ASAP7_75t_L", [r[2], ar_held_n], ar_flops + [ar_held])
read_hit = cell("read_hit", "AND4x1_ASAP7_75t_L", [read_high, read_low, read_held, rvalid_n], ar_flops + [ar_held])
read_miss = cell("read_miss", "INVx1_ASAP7_75t_L", [read_hit], [rresp])
rresp_d = pin(rresp, "D")
rresp_next = cell("rresp_next", "AND2x2_ASAP7_75t_L", [rresp_d.getNet(), read_miss], [rresp])
rewire(rresp_d, rresp_next)

report.write(f"cells_added {len(added)}\n")
report.write(f"reset_pins {len(high_pins)} high {len(low_pins)} low\n")
report.close()
with open(touched_path, "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(lost)))
odb.write_db(db, out_odb)
print(f"splice: {len(added)} cells added, {len(high_pins) + len(low_pins)} reset pins moved to the counter clear, "
      f"{len(gates)} leaf clock gates")
