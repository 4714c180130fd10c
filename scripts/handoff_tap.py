#!/usr/bin/env python3
# TAP instruction table

import argparse
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent


class TableError(Exception):
    pass


def one(pattern, text, where, flags=0):
    """Return the groups of the one match of pattern, or fail."""
    found = re.findall(pattern, text, flags)
    if len(found) != 1:
        raise TableError(f"{where}: expected one match of /{pattern}/, found {len(found)}")
    return found[0]


def read(name):
    path = root / name
    if not path.is_file():
        raise TableError(f"no file {name}")
    return path.read_text()


def instance_body(text, module, instance, where):
    """Return the port list of one instance of module."""
    body = one(rf"\b{module}\b(?:\s*#\s*\(.*?\))?\s+{instance}\s*\((.*?)\);", text, where, re.S)
    return body


def read_tap():
    """Read the instruction codes, register lengths, shift order and capture values from the TAP."""
    text = read("rtl/smar_tap.sv")
    where = "rtl/smar_tap.sv"
    codes = {}
    for width, name, value in re.findall(r"localparam\s+logic\s+\[(\d+):0\]\s+IR_(\w+)\s*=\s*\d+'b([01]+)\s*;", text):
        if len(value) != int(width) + 1:
            raise TableError(f"{where}: IR_{name} has {len(value)} bits in a {int(width) + 1}-bit field")
        codes[name] = value
    ir_length = int(one(r"logic\s+\[(\d+):0\]\s+ir_shift\s*;", text, where)) + 1
    for name, value in codes.items():
        if len(value) != ir_length:
            raise TableError(f"{where}: IR_{name} is {len(value)} bits, the register {ir_length}")
    if "CAPTURE" not in codes:
        raise TableError(f"{where}: no IR_CAPTURE")

    # shift order of the instruction register
    one(rf"ir_shift\s*<=\s*\{{\s*tdi\s*,\s*ir_shift\[{ir_length - 1}:1\]\s*\}}\s*;", text, where)
    one(r"tdo\s*<=\s*ir_shift\[0\]\s*;", text, where)

    # instruction after reset and Test-Logic-Reset
    after_reset = set(re.findall(r"ir_q\s*<=\s*IR_(\w+)\s*;", text))
    if len(after_reset) != 1:
        raise TableError(f"{where}: ir_q resets to {sorted(after_reset)}, expected one instruction")
    reset_instruction = after_reset.pop()

    # instruction decode
    scan = one(r"test_mode_q\s*<=\s*\(\s*ir_shift\s*==\s*IR_(\w+)\s*\)\s*;", text, where)
    status = one(r"status_selected\s*=\s*\(\s*ir_q\s*==\s*IR_(\w+)\s*\)\s*;", text, where)
    start = one(r"state\s*==\s*RUN_TEST_IDLE\s*&&\s*ir_q\s*==\s*IR_(\w+)", text, where)
    if start != status:
        raise TableError(f"{where}: IR_{start} starts the test, but IR_{status} selects the status")

    # status register length, shift order and capture
    status_length = int(one(r"logic\s+\[(\d+):0\]\s+status_shift\s*;", text, where)) + 1
    one(rf"status_shift\s*<=\s*\{{\s*tdi\s*,\s*status_shift\[{status_length - 1}:1\]\s*\}}\s*;", text, where)
    one(r"tdo\s*<=\s*status_selected\s*\?\s*status_shift\[0\]\s*:\s*bypass_q\s*;", text, where)
    masked = int(one(r"status_shift\s*<=\s*\{\s*fail_q\s*&\s*\{(\d+)\{\s*done_q\s*\}\}\s*,\s*done_q\s*\}\s*;", text, where))
    if masked + 1 != status_length:
        raise TableError(f"{where}: capture fills {masked + 1} of {status_length} status bits")
    high = int(one(r"fail_q\s*<=\s*bist_status\[(\d+):1\]\s*;", text, where))
    if high != status_length - 1:
        raise TableError(f"{where}: fail_q takes bist_status[{high}:1], the register holds {status_length} bits")

    # bypass register
    one(r"bypass_q\s*<=\s*tdi\s*;", text, where)
    if not re.search(r"CAPTURE_DR\)\s*begin\s*bypass_q\s*<=\s*1'b0\s*;", text):
        raise TableError(f"{where}: Capture-DR does not load 0 into the bypass register")

    return {"codes": codes, "ir_length": ir_length, "reset": reset_instruction, "scan": scan,
            "status": status, "status_length": status_length}


def read_fail_bits():
    """Map each BIST fail bit to the RTL path of its memory wrapper."""
    bist = read("rtl/smar_bist.sv")
    one(r"assign\s+bist_status\s*=\s*\{\s*fail_status_q\s*,\s*done_q\s*\}\s*;", bist, "rtl/smar_bist.sv")
    one(r"fail_status_q\s*<=\s*fail\s*;", bist, "rtl/smar_bist.sv")

    top = read("rtl/smar.sv")
    one(r"\.fail\s*\(\s*bist_fail\s*\)", instance_body(top, "smar_bist", "u_bist", "rtl/smar.sv"), "rtl/smar.sv u_bist")
    paths = {}

    # window banks, one collar a bank in the generate loop
    body = instance_body(top, "smar_window", "u_window", "rtl/smar.sv")
    high, low = map(int, one(r"\.fail\s*\(\s*bist_fail\[(\d+):(\d+)\]\s*\)", body, "rtl/smar.sv u_window"))
    window = read("rtl/smar_window.sv")
    count = int(one(r"for\s*\(\s*genvar\s+bank\s*=\s*0\s*;\s*bank\s*<\s*(\d+)\s*;\s*bank\+\+\s*\)\s*begin\s*:\s*g_bank", window,
                    "rtl/smar_window.sv"))
    one(r"\.fail\s*\(\s*fail\[bank\]\s*\)", instance_body(window, "smar_bist_collar", "u_collar", "rtl/smar_window.sv"),
        "rtl/smar_window.sv u_collar")
    instance_body(window, "smar_sram_2p", "u_sram", "rtl/smar_window.sv")
    if count != high - low + 1:
        raise TableError(f"rtl/smar.sv: u_window takes {high - low + 1} fail bits for {count} banks")
    for bank in range(count):
        paths[low + bank] = (f"u_window.g_bank[{bank}].u_sram", "smar_sram_2p", f"window bank {bank}")

    # vector memories, one named collar each
    body = instance_body(top, "smar_candidate", "u_candidate", "rtl/smar.sv")
    high, low = map(int, one(r"\.fail\s*\(\s*bist_fail\[(\d+):(\d+)\]\s*\)", body, "rtl/smar.sv u_candidate"))
    candidate = read("rtl/smar_candidate.sv")
    collars = re.findall(r"smar_bist_collar\s*#\s*\(.*?\)\s*u_(\w+)_collar\s*\((.*?)\);", candidate, re.S)
    if len(collars) != high - low + 1:
        raise TableError(f"rtl/smar_candidate.sv: {len(collars)} collars for {high - low + 1} fail bits")
    for prefix, ports in collars:
        index = int(one(r"\.fail\s*\(\s*fail\[(\d+)\]\s*\)", ports, f"rtl/smar_candidate.sv u_{prefix}_collar"))
        instance_body(candidate, "smar_sram_1p", f"u_{prefix}_sram", "rtl/smar_candidate.sv")
        paths[low + index] = (f"u_candidate.u_{prefix}_sram", "smar_sram_1p", f"vector memory {index}")

    if sorted(paths) != list(range(len(paths))):
        raise TableError(f"fail bits {sorted(paths)} are not 0 to {len(paths) - 1}")

    # macro inside each wrapper
    macros = {}
    for wrapper in ("smar_sram_1p", "smar_sram_2p"):
        macros[wrapper] = one(r"\b(RM_IHPSG13_\w+)\s+u_macro\s*\(", read(f"rtl/{wrapper}.sv"), f"rtl/{wrapper}.sv")
    return {bit: (f"{path}.u_macro", macros[wrapper], label) for bit, (path, wrapper, label) in paths.items()}


def check_netlist(fail_bits, netlist):
    """Check that every macro stands in the netlist under its name and cell."""
    text = netlist.read_text()
    cells = dict((name.lstrip("\\"), cell) for cell, name in
                 re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", text, re.M))
    for bit, (instance, cell, _) in fail_bits.items():
        if cells.get(instance) != cell:
            raise TableError(f"{netlist}: no {cell} named {instance} (status bit {bit + 1})")
    if len(cells) != len(fail_bits):
        raise TableError(f"{netlist}: {len(cells)} macros, {len(fail_bits)} fail bits")


def write_table(tap, fail_bits, path, netlist):
    codes = tap["codes"]
    named = {value: name for name, value in codes.items() if name != "CAPTURE"}
    capture = codes["CAPTURE"]
    lines = [
        "Samarinda-MAR TAP instruction table",
        f"Generated by scripts/handoff_tap.py from rtl/smar_tap.sv, smar_bist.sv, smar.sv, smar_window.sv,",
        f"smar_candidate.sv and the macro names of {netlist.name}.",
        "",
        f"Instruction register: {tap['ir_length']} bits, least significant bit first. Capture-IR loads {capture}"
        f" ({named.get(capture, 'BYPASS')}).",
        f"After trst_n or Test-Logic-Reset the instruction is {tap['reset']}. Codes not listed decode as BYPASS.",
        "Data registers shift least significant bit first. tdo changes on the falling edge of tck and is 0",
        "outside Shift-IR and Shift-DR.",
        "",
        f"{'IR':<6}{'Instruction':<13}{'Register':<10}{'Length':<8}{'Capture-DR loads':<24}Action",
    ]
    for value in sorted(named, reverse=True):
        name = named[value]
        if name == tap["status"]:
            row = ("status", tap["status_length"], "done and fail bits",
                   "March test starts at the first rising tck edge in Run-Test/Idle after Update-IR")
        elif name == tap["scan"]:
            row = ("bypass", 1, "0", "test_mode 1 from Update-IR until another instruction or reset")
        else:
            row = ("bypass", 1, "0", "")
        lines.append(f"{value:<6}{name:<13}{row[0]:<10}{row[1]:<8}{row[2]:<24}{row[3]}".rstrip())
    lines.append(f"{'other':<6}{'BYPASS':<13}{'bypass':<10}{1:<8}{'0':<24}".rstrip())
    lines += [
        "",
        f"Status register ({tap['status']}), {tap['status_length']} bits, bit 0 shifted out first.",
        "Capture-DR loads the last values that the BIST controller reported. A fail bit is 1 where a",
        "compare failed, and every fail bit is captured as 0 while done is 0.",
        "",
        f"{'Bit':<5}{'Field':<7}{'Memory':<17}{'Macro instance':<40}Cell",
        f"{0:<5}{'done':<7}",
    ]
    for bit in sorted(fail_bits):
        instance, cell, label = fail_bits[bit]
        lines.append(f"{bit + 1:<5}{'fail':<7}{label:<17}{instance:<40}{cell}")
    path.write_text("\n".join(line.rstrip() for line in lines) + "\n")


def cross_check(tap, fail_bits):
    """Compare the table with the interface document's TAP section; return the disagreements."""
    text = read("doc/interface.rst")
    section = one(r"\nTest access port\n-+\n(.*?)\n[^\n]+\n-{4,}\n", text, "doc/interface.rst", re.S)
    misses = []

    # instruction register
    length, capture = one(r"instruction register is (\d+) bits and\s+Capture-IR loads ([01]+)", section, "interface TAP")
    if int(length) != tap["ir_length"]:
        misses.append(f"IR length: interface {length}, RTL {tap['ir_length']}")
    if capture != tap["codes"]["CAPTURE"]:
        misses.append(f"Capture-IR: interface {capture}, RTL {tap['codes']['CAPTURE']}")

    # instruction table rows
    rows = re.findall(r"\* - (\w+)\n\s+- (\w+)\n\s+- (\w+), (\d+) bits?", section)
    if not rows:
        raise TableError("doc/interface.rst: no rows in the TAP table")
    named = {value: name for name, value in tap["codes"].items() if name != "CAPTURE"}
    seen = set()
    for code, name, register, bits in rows:
        if code == "others":
            expected = ("BYPASS", "bypass", 1)
        elif code in named:
            seen.add(code)
            expected = (named[code], "status" if named[code] == tap["status"] else "bypass",
                        tap["status_length"] if named[code] == tap["status"] else 1)
        else:
            misses.append(f"IR {code}: in the interface, not in the RTL")
            continue
        if (name, register, int(bits)) != expected:
            misses.append(f"IR {code}: interface {name}, {register} {bits} bits; RTL {expected[0]}, {expected[1]} {expected[2]} bits")
    for code in sorted(set(named) - seen):
        misses.append(f"IR {code} ({named[code]}): in the RTL, not in the interface")

    # status bits
    done, bank_low, bank_high, bank_bit_low, bank_bit_high, vector_low, vector_high, vector_bit_low, vector_bit_high = \
        map(int, one(r"holds done in bit (\d+),\s+the fail bits of banks (\d+) to (\d+) in bits (\d+) to (\d+) and those of"
                     r" vector memories\s+(\d+) to (\d+) in bits (\d+) to (\d+)", section, "interface TAP"))
    stated = {done: "done"}
    for number in range(bank_low, bank_high + 1):
        stated[bank_bit_low + number - bank_low] = f"window bank {number}"
    for number in range(vector_low, vector_high + 1):
        stated[vector_bit_low + number - vector_low] = f"vector memory {number}"
    if bank_bit_high - bank_bit_low != bank_high - bank_low or vector_bit_high - vector_bit_low != vector_high - vector_low:
        misses.append("status bits: the interface's ranges of banks and bits differ in length")
    derived = {0: "done"}
    derived.update({bit + 1: label for bit, (_, _, label) in fail_bits.items()})
    for bit in sorted(set(stated) | set(derived)):
        if stated.get(bit) != derived.get(bit):
            misses.append(f"status bit {bit}: interface {stated.get(bit)}, RTL {derived.get(bit)}")
    if max(derived) + 1 != tap["status_length"]:
        misses.append(f"status register: {tap['status_length']} bits, {max(derived) + 1} assigned")

    # capture of the bypass register and shift order
    if "bypass register captures 0" not in section:
        misses.append("bypass capture: the interface does not say 0")
    if "shift least significant\nbit first" not in section and "shift least significant bit first" not in section:
        misses.append("shift order: the interface does not say least significant bit first")
    return misses


def main():
    global root
    parser = argparse.ArgumentParser(description="Write the TAP instruction table from the RTL.")
    parser.add_argument("--netlist", required=True, help="final netlist, for the macro instance names")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--root", default=str(root), help="project folder with rtl/ and doc/")
    arguments = parser.parse_args()
    root = Path(arguments.root)
    netlist = Path(arguments.netlist)
    out = Path(arguments.out)
    print(f"handoff_tap: reading the RTL under {root / 'rtl'}")
    try:
        if not netlist.is_file():
            raise TableError(f"no netlist {netlist}")
        tap = read_tap()
        fail_bits = read_fail_bits()
        print(f"handoff_tap: {len(tap['codes']) - 1} instructions, IR {tap['ir_length']} bits, "
              f"status {tap['status_length']} bits, {len(fail_bits)} fail bits")
        check_netlist(fail_bits, netlist)
        print(f"handoff_tap: every macro found in {netlist}")
        write_table(tap, fail_bits, out, netlist)
        print(f"handoff_tap: wrote {out}")
        misses = cross_check(tap, fail_bits)
    except TableError as error:
        print(f"handoff_tap: FAIL {error}")
        return 1
    if misses:
        for miss in misses:
            print(f"handoff_tap: interface disagrees: {miss}")
        print("handoff_tap: FAIL the table and the interface document disagree")
        return 1
    print("handoff_tap: the interface document's TAP section agrees")
    return 0


if __name__ == "__main__":
    sys.exit(main())
