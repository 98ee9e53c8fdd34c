#!/usr/bin/env python3

import os
import sys

from make_programs import BUS0, DSRAM, SCRATCH, Assembler, emit_checkpoint, emit_end, emit_prologue, finish, \
    write_image

# The repair program reads data word 0 and writes it to the bus with a pass
# count, REPAIR_PASSES times for each command at checkpoint 1. The model
# reaches each read of the go line later than the chip, so the line is read
# only at the checkpoint, where the number of polls changes nothing on the
# bus. The code ends below instruction word 100, and data words above 0 are
# never read, so the bench can upset them without a disagreement.
REPAIR_PASSES = 64
REPAIR_OUTPUT = BUS0 + 0x200


def program_repair():
    a = Assembler()
    emit_prologue(a)
    t0, _, _ = SCRATCH
    a.data[0] = 0x6A3C_95E1
    a.li(2, DSRAM)
    a.li(3, REPAIR_OUTPUT)
    a.li(4, 0)

    a.label("cycle")
    emit_checkpoint(a, 1)
    a.beq(t0, 0, "finish")
    a.li(5, REPAIR_PASSES)
    a.label("pass")
    a.lw(1, 0, 2)
    a.sw(1, 0, 3)
    a.addi(4, 4, 1)
    a.sw(4, 4, 3)
    a.addi(5, 5, -1)
    a.bne(5, 0, "pass")
    a.j("cycle")

    a.label("finish")
    emit_end(a)
    return finish(a)


# The image takes the format of make_programs.py, with this generator named in its first line.
def main():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "repair.hex")
    words, data, symbols = program_repair()
    write_image(path, "repair", words, data, symbols)
    with open(path) as image:
        lines = image.readlines()
    lines[0] = "// Made by tests/cases/make_repair_program.py; do not edit.\n"
    with open(path, "w") as image:
        image.writelines(lines)
    print("%-9s %4d instruction words, %3d data words" % ("repair", len(words), len(data)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
