#!/usr/bin/env python3
# ======================================================================
# memory_program_case.py  Known records of the memory test program
# ======================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import gen_cases
from gen_cases import TopCase, spacing_claims, zone
from replica import chirp, replica_spectrum
from stimulus import Fibre

NAME    = "memory_program"
COMMAND = "python3 scripts/memory_program_case.py"


# ----------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------

# Two records of 4,096 bins in a row cover every address of the four
# unwrap banks, and the second one reads the state that the first wrote.
def program_case():
    bins = 4096
    markers = [64, 64 + 2 * bins]
    fibre = Fibre(2 * bins - 129, seed=91, drift=1.73,
                  zones=[zone(600, 1400, 0.33, 16), zone(2500, 2900, -0.27, 16),
                         zone(4400, 6200, 0.14, 16, swing=0.2, period=3.0)],
                  reflectors=[(900, 9.0), (3700, 8.0), (6800, 10.0)])
    return TopCase(
        NAME, "Two back-to-back records of 4,096 bins for the functional test of the memories.",
        bins, 16, markers, fibre, seed=92, claims=spacing_claims)


def generation_section(heading, width):
    return [heading, "=" * len(heading), "",
            "The files were written by ``scripts/memory_program_case.py``, which runs the "
            "model of ``model/``, with the command ``%s`` from the repository root, at "
            "FFT_WIDTH %d. They are rewritten whenever the command runs, so they are never "
            "edited by hand." % (COMMAND, width), ""]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main(arguments):
    parser = argparse.ArgumentParser(description="Write the memory test program's case.")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    options = parser.parse_args(arguments)

    width, origin = gen_cases.read_width(None)
    gen_cases.generation_section = generation_section
    probe = chirp()
    replica, gain = replica_spectrum(probe)
    folder = os.path.join(options.output, NAME)
    figures = gen_cases.write_top_case(program_case(), probe, replica, gain, width, folder)
    print("%s: FFT_WIDTH %d from %s, %d samples, %d records, %d bins, AMP_THRESHOLD %d, MAG_SHIFT %d, in %s"
          % (NAME, width, origin, figures["samples"], figures["records"], figures["bins"],
             figures["threshold"], figures["shift"], folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
