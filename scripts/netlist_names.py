#!/usr/bin/env python3
# Reset names for the netlist smoke test
import json
import sys

# Reset outputs and the synchronizer instance whose last stage drives each
RESETS = {
    "subsystem.core_rst_n": "subsystem.clkrst.u_core_reset.",
}


def driven_bits(module, prefix):
    """Return the Q bits of the prefix's flip-flops that feed no other flip-flop of the prefix."""
    flops = {name: cell for name, cell in module["cells"].items()
             if name.startswith(prefix) and cell["type"] == "TRELLIS_FF"}
    outputs = {cell["connections"]["Q"][0] for cell in flops.values()}
    inputs = {cell["connections"]["DI"][0] for cell in flops.values()}
    return sorted(outputs - inputs)


def main():
    if len(sys.argv) != 3:
        print("usage: netlist_names.py IN.json OUT.json")
        return 2
    design = json.load(open(sys.argv[1]))
    module = design["modules"]["gw_top"]
    names = module["netnames"]

    # Name each reset net from its synchronizer when synthesis dropped the name
    for name, prefix in RESETS.items():
        if name in names:
            print(f"netlist_names: {name} kept by synthesis")
            continue
        bits = driven_bits(module, prefix)
        if len(bits) != 1:
            print(f"netlist_names: FAILED, {len(bits)} last-stage outputs under {prefix} for {name}")
            return 1
        names[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
        print(f"netlist_names: {name} named from the last stage of {prefix[:-1]}")

    json.dump(design, open(sys.argv[2], "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
