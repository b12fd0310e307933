"""The hand-off abstract's antenna figures as the router reads them.

Every signal input needs a gate area and every signal output a diffusion area, or a top's antenna check
and repair do not see the block's side of each net. Run as:
openroad -python -no_splash scripts/handoff_antenna.py TECH.lef FRC.lef
"""
import os
import sys

from openroad import Tech


def span(values):
    if not values:
        return "none"
    return "%.4f to %.4f um2" % (min(values), max(values))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    tech = Tech()
    for path in sys.argv[1:3]:
        tech.readLef(path)
    master = tech.getDB().findMaster("frc")
    if master is None:
        print("handoff_antenna: FAIL, no macro frc in the abstract", flush=True)
        os._exit(1)
    problems = []
    gates = []
    diffs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        name = mterm.getName()
        model = mterm.getDefaultAntennaModel()
        gate = max((area for area, _ in model.getGateArea()), default=0.0) if model else 0.0
        diff = max((area for area, _ in mterm.getDiffArea()), default=0.0)
        direction = mterm.getIoType()
        if direction == "INPUT":
            gates.append(gate)
            if gate <= 0:
                problems.append(f"input {name} has no gate area")
        elif direction == "OUTPUT":
            diffs.append(diff)
            if diff <= 0:
                problems.append(f"output {name} has no diffusion area")
        else:
            problems.append(f"pin {name} is {direction}, which this check does not judge")
    print(f"handoff_antenna: {len(gates)} signal inputs, gate area {span(gates)}; "
          f"{len(diffs)} signal outputs, diffusion area {span(diffs)}")
    for problem in problems[:20]:
        print("handoff_antenna: " + problem)
    if problems or not gates or not diffs:
        print(f"handoff_antenna: FAIL, {len(problems)} pins without their antenna figure", flush=True)
        os._exit(1)
    print("handoff_antenna: PASS, every signal input has a gate area and every signal output a diffusion area")


main()
