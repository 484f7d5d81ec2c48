#!/usr/bin/env python3
# ============================================================================
# twin_share.py  Share of one netlist's logic that has a functional twin in another
# ============================================================================
#
#   scripts/eco/twin_share.py REFERENCE.aig FINAL.aig [REGISTERS]
#
# Both AIGs are register-cut models from scripts/eco/equiv.sh (binary AIGER,
# inputs in name order, the same input names). Every AND node of both is
# simulated on 256 random input patterns; a node of FINAL has a twin when
# some node of REFERENCE has the same signature or its complement. With a
# REGISTERS list (one name per line), the share is also given for the
# next-state cones of those registers (outputs REG/D of FINAL).
#
# A high share means that the two netlists build their logic from the same
# intermediate functions, which is what a SAT-sweeping equivalence engine
# needs; two XOR trees that group the same inputs differently share little.
# It is a measure for choosing a resynthesis, not a check: it proves nothing.
import random
import sys

PATTERNS = 256


def fail(message):
    print(f"twin_share: {message}", file=sys.stderr)
    sys.exit(1)


def read_aig(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    end = data.find(b"\n")
    header = data[:end].split()
    if len(header) < 6 or header[0] != b"aig":
        fail(f"{path} is not a binary AIGER file")
    _, inputs, latches, outputs, ands = map(int, header[1:6])
    if latches:
        fail(f"{path} has latches; expected a register-cut model")
    pos = end + 1
    output_literals = []
    for _ in range(outputs):
        end = data.index(b"\n", pos)
        output_literals.append(int(data[pos:end]))
        pos = end + 1
    gates = []

    def number():
        nonlocal pos
        value = shift = 0
        while True:
            byte = data[pos]
            pos += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value

    for index in range(ands):
        lhs = 2 * (inputs + 1 + index)
        right0 = lhs - number()
        right1 = right0 - number()
        gates.append((right0, right1))
    names = {}
    for line in data[pos:].split(b"\n"):
        if line == b"c":
            break
        if line.startswith(b"o") and b" " in line:
            space = line.index(b" ")
            names[line[space + 1:].decode()] = int(line[1:space])
    return inputs, gates, output_literals, names


def simulate(inputs, gates, words):
    mask = (1 << PATTERNS) - 1
    values = [0] * (inputs + 1 + len(gates))
    values[1:inputs + 1] = words

    def literal(lit):
        value = values[lit >> 1]
        return value ^ mask if lit & 1 else value

    for index, (a, b) in enumerate(gates):
        values[inputs + 1 + index] = literal(a) & literal(b)
    return values, mask


def cone(inputs, gates, roots):
    seen = set()
    stack = [root >> 1 for root in roots]
    while stack:
        node = stack.pop()
        if node in seen or node <= inputs:
            continue
        seen.add(node)
        a, b = gates[node - inputs - 1]
        stack += [a >> 1, b >> 1]
    return seen


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: twin_share.py REFERENCE.aig FINAL.aig [REGISTERS]")
    ref_inputs, ref_gates, _, _ = read_aig(sys.argv[1])
    fin_inputs, fin_gates, fin_outputs, fin_names = read_aig(sys.argv[2])
    if ref_inputs != fin_inputs:
        fail(f"input counts differ: {ref_inputs} and {fin_inputs}")
    rng = random.Random(1)
    words = [rng.getrandbits(PATTERNS) for _ in range(ref_inputs)]
    ref_values, mask = simulate(ref_inputs, ref_gates, words)
    fin_values, _ = simulate(fin_inputs, fin_gates, words)
    signatures = {min(v, v ^ mask) for v in ref_values[ref_inputs + 1:]}

    def share(nodes):
        nodes = list(nodes)
        hits = sum(1 for n in nodes if min(fin_values[n], fin_values[n] ^ mask) in signatures)
        return hits, len(nodes)

    hits, total = share(range(fin_inputs + 1, fin_inputs + 1 + len(fin_gates)))
    print(f"all nodes: {hits} of {total} have a twin ({100.0 * hits / total:.1f} %)")
    if len(sys.argv) == 4:
        registers = [line.strip() for line in open(sys.argv[3]) if line.strip()]
        missing = [r for r in registers if r + "/D" not in fin_names]
        if missing or not registers:
            fail(f"{len(missing)} of {len(registers)} listed registers have no output REG/D, such as {missing[:3]}")
        roots = [fin_outputs[fin_names[r + "/D"]] for r in registers]
        hits, total = share(cone(fin_inputs, fin_gates, roots))
        if total == 0:
            fail("the listed registers' cones hold no logic")
        print(f"cones of {len(registers)} registers: {hits} of {total} nodes have a twin ({100.0 * hits / total:.1f} %)")


main()
