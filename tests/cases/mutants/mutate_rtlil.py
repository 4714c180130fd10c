#!/usr/bin/env python3
"""Mutation in RTLIL"""

# Make a mutant's change the way the sign-off command states it, on one
# $mux cell of a unit after proc. The cell is found by its source file and
# line and its connections, because proc numbers its cells anew.

import re
import sys


def find_cell(text, source, line, pattern):
    """Return the span of the one $mux cell at a source line that matches pattern."""
    found = []
    for match in re.finditer(r'  attribute \\src "([^"]*)"\n  cell \$mux (\S+)\n(.*?)\n  end\n', text, re.S):
        places = match.group(1)
        if not re.search(rf'{source}\.sv:{line}\.', places.split("|")[0]):
            continue
        if re.search(pattern, match.group(3)):
            found.append(match)
    if len(found) != 1:
        sys.exit(f"mutate_rtlil: {len(found)} cells at line {line} match {pattern!r}, expected 1")
    return found[0]


def mutant_98(text):
    # The $mux of 'if (skip_go)' in the logic of block_column, pin B, bit 3 of 8, stuck at 0
    cell = find_cell(text, "smar_sequencer", 681, r"parameter \\WIDTH 8\n    connect \\A \$block_column\$\d+\n"
                                                  r"    connect \\B (\$block_column\$\d+)\n    connect \\S \\skip_go")
    body = cell.group(3)
    value = re.search(r"connect \\B (\$block_column\$\d+)", body).group(1)
    mutated = body.replace(f"connect \\B {value}", f"connect \\B {{ {value} [7:4] 1'0 {value} [2:0] }}")
    return text[:cell.start(3)] + mutated + text[cell.end(3):]


def mutant_99(text):
    # The condition 'state == STATE_SETUP' of the row_end update inverted,
    # which swaps the two data pins of that $mux
    cell = find_cell(text, "smar_sequencer", 668, r"parameter \\WIDTH 15\n    connect \\A \\row_end\n"
                                                  r"    connect \\B \{ 7'0000000 \\field_blocks \}\n")
    body = cell.group(3)
    mutated = body.replace("connect \\A \\row_end\n    connect \\B { 7'0000000 \\field_blocks }",
                           "connect \\A { 7'0000000 \\field_blocks }\n    connect \\B \\row_end")
    return text[:cell.start(3)] + mutated + text[cell.end(3):]


def mutant_109(text):
    # The $mux of 'if (field_begin)' in the logic of global_vector, pin S,
    # which is start_delay[1], stuck at 1
    cell = find_cell(text, "smar_candidate", 315, r"parameter \\WIDTH 16\n    connect \\A \\global_vector\n"
                                                  r"    connect \\B \$\S+\n    connect \\S \\start_delay \[1\]\n")
    body = cell.group(3)
    mutated = body.replace("connect \\S \\start_delay [1]", "connect \\S 1'1")
    return text[:cell.start(3)] + mutated + text[cell.end(3):]


MUTANTS = {"98": mutant_98, "99": mutant_99, "109": mutant_109}

if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
    sys.exit("usage: mutate_rtlil.py 98|99|109 IN.il OUT.il")
source = open(sys.argv[2]).read()
open(sys.argv[3], "w").write(MUTANTS[sys.argv[1]](source))
print(f"mutate_rtlil: mutant {sys.argv[1]} made in {sys.argv[3]}")
