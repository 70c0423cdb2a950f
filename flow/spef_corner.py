"""Write one timing corner's SPEF from the nominal extraction, with every
capacitance scaled by the corner's factor and resistances kept."""

import argparse
import sys


def scale_last(line, factor):
    fields = line.split()
    fields[-1] = "%.6g" % (float(fields[-1]) * factor)
    return " ".join(fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("nominal")
    parser.add_argument("out")
    arguments = parser.parse_args()

    nets = 0
    in_caps = False
    unit_seen = False
    with open(arguments.nominal) as source, open(arguments.out + ".new", "w") as target:
        for line in source:
            text = line.rstrip("\n")
            if text.startswith("*C_UNIT"):
                if text.split()[1:] != ["1", "PF"]:
                    sys.exit("spef_corner: unexpected capacitance unit: %s" % text)
                unit_seen = True
            elif text.startswith("*D_NET"):
                text = scale_last(text, arguments.factor)
                nets += 1
            elif text.startswith("*CAP"):
                in_caps = True
            elif text.startswith("*"):
                in_caps = False
            elif in_caps and text.strip():
                text = scale_last(text, arguments.factor)
            target.write(text + "\n")

    if not unit_seen or nets == 0:
        sys.exit("spef_corner: %s has no capacitance unit or no nets" % arguments.nominal)
    import os
    os.replace(arguments.out + ".new", arguments.out)
    print("spef_corner: %s, %d nets, capacitance x%g" % (arguments.corner, nets, arguments.factor))


if __name__ == "__main__":
    main()
