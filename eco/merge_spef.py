"""Parasitics of the ECO database for one corner, from the base's extraction and the
estimate of the global routes.

Nets named in the list take their estimated parasitics. Every other net takes the
base's extraction. The output keeps the extraction's header and name map, and the
estimate's resistances are converted from kilohms to the extraction's ohms.

    python3 eco/merge_spef.py BASE.spef ESTIMATE.spef NETS.txt OUT.spef
"""

import re
import sys


def plain(name):
    return name.replace("\\", "")


def header_unit(lines, key):
    for line in lines:
        if line.startswith(key):
            return line.split()[1:]
    raise SystemExit(f"merge_spef: no {key} line")


def main():
    base_path, estimate_path, nets_path, out_path = sys.argv[1:5]
    with open(nets_path) as nets_file:
        estimated = {plain(line.strip()) for line in nets_file if line.strip()}

    # Base extraction, less the estimated nets
    names = {}
    base_nets = 0
    kept = 0
    with open(base_path) as base, open(out_path, "w") as out:
        header = []
        keep = True
        in_map = False
        for line in base:
            if line.startswith("*D_NET"):
                in_map = False
                token = line.split()[1]
                keep = plain(names.get(token, token)) not in estimated
                base_nets += 1
                kept += keep
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                match = re.match(r"^(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
            if not base_nets:
                header.append(line)
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = True
        if header_unit(header, "*R_UNIT") != ["1", "OHM"]:
            raise SystemExit("merge_spef: the base's R_UNIT is not 1 OHM")
        if header_unit(header, "*C_UNIT") != ["1", "PF"]:
            raise SystemExit("merge_spef: the base's C_UNIT is not 1 PF")

        # Estimated nets
        with open(estimate_path) as estimate:
            lines = estimate.readlines()
        estimate_header = []
        for line in lines:
            if line.startswith("*D_NET"):
                break
            estimate_header.append(line)
        if header_unit(estimate_header, "*R_UNIT") != ["1", "KOHM"]:
            raise SystemExit("merge_spef: the estimate's R_UNIT is not 1 KOHM")
        if header_unit(estimate_header, "*C_UNIT") != ["1", "PF"]:
            raise SystemExit("merge_spef: the estimate's C_UNIT is not 1 PF")
        written = 0
        keep = False
        section = None
        for line in lines:
            if line.startswith("*D_NET"):
                keep = plain(line.split()[1]) in estimated
                section = None
                written += keep
            elif line.startswith("*"):
                section = line.split()[0]
            elif keep and section == "*RES" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise SystemExit(f"merge_spef: unread resistance line: {line.strip()}")
                fields[3] = repr(float(fields[3]) * 1000.0)
                line = " ".join(fields) + "\n"
            if keep:
                out.write(line)
            if line.startswith("*END"):
                keep = False

    print(f"merge_spef: {kept} of {base_nets} nets from the base's extraction, "
          f"{written} of {len(estimated)} listed nets from the estimate")
    if written != len(estimated):
        missing = len(estimated) - written
        print(f"merge_spef: {missing} listed nets have no estimate")


if __name__ == "__main__":
    main()
