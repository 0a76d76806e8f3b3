"""Rebuild the generated tables package, the coefficient page and the test cases."""

import os
import sys

import package

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def main():
    package.write_package(os.path.join(ROOT, "rtl", "gfsk_demod_tables_pkg.sv"))
    os.makedirs(os.path.join(ROOT, "tests", "cases"), exist_ok=True)
    package.write_coefficient_page(os.path.join(ROOT, "tests", "cases", "coef_page.hex"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
