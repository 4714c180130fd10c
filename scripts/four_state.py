#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
from scan_shift import (FINAL_NETLIST, ROOT, CheckError, compile_bench, kit_models, read_netlist,
                        simulate, write_delayed_netlist)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", default=os.environ.get("SMAR_NETLIST", str(FINAL_NETLIST)))
    parser.add_argument("--work", default=os.environ.get("SMAR_SIM_DIR", str(ROOT / "build/sim/four_state")))
    parser.add_argument("--cycles", type=int, default=int(os.environ.get("SMAR_CYCLES", "400")))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("SMAR_SIM_TIMEOUT", "900")))
    arguments = parser.parse_args()
    netlist = Path(arguments.netlist).resolve()
    directory = Path(arguments.work).resolve()
    print(f"four_state: netlist {netlist}")

    try:
        # Prepare the work folder
        if directory.exists():
            shutil.rmtree(directory)
        directory.mkdir(parents=True)
        models = kit_models()

        # Read the netlist and rename its flip-flops
        instances = read_netlist(netlist)
        delayed_netlist, flops = write_delayed_netlist(netlist, instances, directory)
        memories = sum(1 for cell in instances.values() if cell.startswith("RM_"))
        print(f"four_state: {len(instances)} cells, {flops} flip-flops and {memories} memories start unknown")

        # Compile and run
        bench = Path(__file__).resolve().parent / "four_state_tb.sv"
        binary, seconds = compile_bench(bench, delayed_netlist, models, directory, "four_state_tb", arguments.timeout)
        print(f"four_state: compiled in {seconds:.0f} s")
        seconds = simulate(binary, [f"+cycles={arguments.cycles}"], directory, arguments.timeout, "four_state")
        print(f"four_state: simulated in {seconds:.0f} s")
    except CheckError as error:
        print(f"four_state: FAIL {error}")
        return 1
    print("four_state: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
