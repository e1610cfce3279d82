#!/usr/bin/env python3
# ==============================================================================
# make_bad_handoff_sdc.py  Hand-off SDC with a wrong budget and no reference
# ==============================================================================
"""Copy of a hand-off SDC with a late core_rst_n budget and a bare hom_ready."""

import argparse
import re


def replace_once(pattern, replacement, text, count):
    text, found = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if found != count:
        raise SystemExit(f"expected {count} lines matching {pattern!r}, found {found}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="hand-off SDC of the functional mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.sdc).read()
    text = replace_once(r"^(set_input_delay )450(\.0*)( .* -max .*\[get_ports \{core_rst_n\}\])$",
                        r"\g<1>550\g<2>\g<3>", text, 1)
    text = replace_once(r"^(set_input_delay .*) -reference_pin \[get_pins \{[^}]*\}\]( \[get_ports \{hom_ready\}\])$",
                        r"\g<1>\g<2>", text, 2)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
