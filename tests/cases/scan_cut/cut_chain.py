#!/usr/bin/env python3
# ===========================================================================
# cut_chain.py -- bad netlist: one scan chain skips a flop
# ===========================================================================

import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import scan_shift  # noqa: E402


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cut_chain.py NETLIST CHAIN")
    path, number = sys.argv[1], int(sys.argv[2])
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7")
    netlist = scan_shift.Netlist(path)
    with tempfile.TemporaryDirectory() as folder:
        _, outputs = scan_shift.copy_cell_models(platform, netlist.text, folder)
    for model in ("fakeram_256x128.sv", "fakeram7_64x256.sv"):
        with open(os.path.join(scan_shift.REPO, "models", model)) as handle:
            outputs.update(scan_shift.module_outputs(handle.read()))
    netlist.connect(outputs)
    chain = scan_shift.trace_chain(netlist, number)
    flop, bypassed, net = scan_shift.cut_chain(netlist, chain, path)
    print(f"cut_chain: chain {number} cut in {path}, SI of {flop.name} re-tied to {net}, which skips {bypassed.name}")


if __name__ == "__main__":
    main()
