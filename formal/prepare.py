# Formal model preparation

import os
import re
import sys

from pyosys import libyosys as ys


def fail(message):
    print(f"prepare: ERROR: {message}", flush=True)
    sys.exit(1)


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def bit_key(bit):
    if not bit.is_wire():
        return None
    return (bit.wire.name.str(), bit.offset)


def bits_of(signal):
    return list(signal.to_sigbit_vector())


def joined(bits):
    signal = ys.SigSpec()
    for bit in bits:
        signal.append(ys.SigSpec(bit, 1))
    return signal


top = os.environ["PREP_TOP"]
files = os.environ["PREP_FILES"].split()
defines = os.environ.get("PREP_DEFINES", "").split()
output = os.environ["PREP_OUT"]
share = os.environ.get("PREP_SHARE", "0") == "1"
differ = re.compile(os.environ.get("PREP_DIFFER") or "^$")

design = ys.Design()
serial = 0


def run(command):
    ys.run_pass(command, design)


def fresh(stem):
    global serial
    serial += 1
    return ys.IdString(f"$formal_{stem}_{serial}")


# Read the harness, the unit and any mutated copy
define_options = " ".join(f"-D {item}" for item in defines)
run(f"read_slang --allow-use-before-declare {define_options} --top {top} {' '.join(files)}")
run(f"hierarchy -top {top}")
run("flatten")
run("opt_clean")

# Cut the nets named in PREP_CUT loose, so the solver may give them any value
# The harness states what the RTL's definitions guarantee about them.
for name in os.environ.get("PREP_CUT", "").split():
    run(f"select -assert-any w:{name}")
    run(f"cutpoint w:{name}")

# Map arrays to flops, so they start like every other register
run("memory")
run("opt_clean")
module = design.top_module()

# Drop the checks written into the RTL, keeping the harness's own
harness_folder = os.path.dirname(os.path.realpath(__file__))
removed = 0
for cell in list(module.cells_.values()):
    if cell.type.str() in ("$check", "$assert", "$assume", "$cover", "$print"):
        source = os.path.realpath(cell.get_src_attribute().split(":")[0])
        if os.path.dirname(source) != harness_folder:
            module.remove(cell)
            removed += 1
print(f"prepare: {removed} checks of the RTL removed", flush=True)

# Turn every clock gate into an enable on the flops it clocks
# The gate's latch passes the enable sampled before the rising edge, which is
# what a flop enable does on the ungated clock.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_L":
        gates[bit_key(bits_of(port(cell, "GCLK"))[0])] = cell

gate_enables = {}


def gate_enable(cell):
    name = cell.name.str()
    if name not in gate_enables:
        gate_enables[name] = module.Or(fresh("gate_enable"), port(cell, "ENA"), port(cell, "SE"))
    return gate_enables[name]


converted = 0
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff() or not cell.hasPort(ys.IdString("\\CLK")):
        continue
    clock_bit = bits_of(port(cell, "CLK"))[0]
    enables = []
    while bit_key(clock_bit) in gates:
        gate = gates[bit_key(clock_bit)]
        enables.append(gate_enable(gate))
        clock_bit = bits_of(port(gate, "CLK"))[0]
    if not enables:
        continue
    kind = cell.type.str()
    if kind == "$dff":
        enable = enables.pop()
        cell.type = ys.IdString("$dffe")
    elif kind == "$dffe":
        enable = port(cell, "EN")
        if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() == 0:
            enable = module.Not(fresh("gate_not"), enable)
    else:
        fail(f"flop {cell.name.str()} of type {kind} on a gated clock")
    for extra in enables:
        enable = module.And(fresh("gate_and"), enable, extra)
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ys.IdString("\\EN"), enable)
    cell.setPort(ys.IdString("\\CLK"), ys.SigSpec(clock_bit, 1))
    converted += 1

for cell in gates.values():
    module.remove(cell)
print(f"prepare: {len(gates)} clock gates turned into enables on {converted} flops", flush=True)

# Find the flops that rst_n resets
run("opt_dff -nodffe")
run("opt_clean")
reset_wire = module.wire(ys.IdString("\\rst_n"))
if reset_wire is None:
    fail("the harness has no rst_n")
reset_key = (reset_wire.name.str(), 0)

reset_flops = []
other_flops = []
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff():
        continue
    kind = cell.type.str()
    if (kind in ("$sdff", "$sdffe")
            and bit_key(bits_of(port(cell, "SRST"))[0]) == reset_key
            and cell.getParam(ys.IdString("\\SRST_POLARITY")).as_int() == 0):
        reset_flops.append(cell)
    else:
        other_flops.append(cell)

flop_bits = {}
for cell in other_flops:
    for bit in bits_of(port(cell, "Q")):
        if bit_key(bit) is not None:
            flop_bits[bit_key(bit)] = cell

pairs = []
for key, cell in flop_bits.items():
    if not key[0].startswith("\\original."):
        continue
    name = key[0][len("\\original."):]
    twin_key = ("\\mutant." + name, key[1])
    if twin_key not in flop_bits:
        fail(f"flop {name} [{key[1]}] of the original has no twin without reset in the mutated copy")
    pairs.append((ys.SigBit(module.wire(ys.IdString(key[0])), key[1]),
                  ys.SigBit(module.wire(ys.IdString(twin_key[0])), key[1]), name, flop_bits[twin_key]))

# Let the mutated copy read the original's flops where the two must agree
# Each such flop of the copy computes its own next value into a shadow flop,
# which is claimed equal to the original's flop in every cycle. By induction
# over the cycles the copies then agree, while the logic they share is merged
# and the solver sees only the mutated part twice. Reset flops are shared the
# same way when PREP_SHARE is set.
twins = {}
if share:
    shared = {}
    for cell in reset_flops:
        for bit in bits_of(port(cell, "Q")):
            key = bit_key(bit)
            if key is not None and key[0].startswith("\\mutant.") and not differ.search(key[0][8:]):
                original = module.wire(ys.IdString("\\original." + key[0][8:]))
                if original is None:
                    fail(f"reset flop {key[0]} has no original")
                shared.setdefault(cell.name.str(), {})[key] = ys.SigBit(original, key[1])
    for original, mutant, name, cell in pairs:
        if not differ.search(name):
            shared.setdefault(cell.name.str(), {})[bit_key(mutant)] = original

    for cell in list(module.cells_.values()):
        if cell.name.str() not in shared:
            continue
        q = port(cell, "Q")
        mutant_bits = bits_of(q)
        if any(bit_key(bit) not in shared[cell.name.str()] for bit in mutant_bits):
            continue
        shadow = module.addWire(fresh("shadow"), q.size())
        cell.setPort(ys.IdString("\\Q"), ys.SigSpec(shadow))
        module.connect(q, joined([shared[cell.name.str()][bit_key(bit)] for bit in mutant_bits]))
        for offset, bit in enumerate(mutant_bits):
            twins[bit_key(bit)] = (shared[cell.name.str()][bit_key(bit)], ys.SigBit(shadow, offset))

# Start in the state right after a reset
# Flops that rst_n resets hold their reset values, each copy its own. The
# others hold any value, but the same one in the original and the mutated copy.
start = module.Initstate(fresh("start"))
reset_state = ys.SigSpec()
reset_value = ys.SigSpec()
for cell in reset_flops:
    reset_state.append(port(cell, "Q"))
    reset_value.append(ys.SigSpec(cell.getParam(ys.IdString("\\SRST_VALUE"))))
module.addAssume(fresh("reset_start"), module.Eq(fresh("reset_start"), reset_state, reset_value), start)
print(f"prepare: {reset_state.size()} flop bits start at their reset values", flush=True)

if pairs:
    left = [original for original, _, _, _ in pairs]
    right = [twins[bit_key(mutant)][1] if bit_key(mutant) in twins else mutant for _, mutant, _, _ in pairs]
    same = module.Eq(fresh("same_start"), joined(left), joined(right))
    module.addAssume(fresh("same_start"), same, start)
    print(f"prepare: {len(pairs)} flop bits without reset start equal in both copies", flush=True)

if twins:
    left = [original for original, _ in twins.values()]
    right = [shadow for _, shadow in twins.values()]
    equal = module.Eq(fresh("same_state"), joined(left), joined(right))
    module.addAssert(fresh("same_state"), equal, ys.SigSpec(ys.State.S1, 1))
    print(f"prepare: {len(twins)} flop bits of the mutated copy shared and claimed equal in every cycle",
          flush=True)

# Give out-of-range array reads and part selects the value 0 in both copies
run("chtype -map $shiftx $shift")
run("setundef -zero")

run("check -assert")
run(f"write_rtlil {output}")
