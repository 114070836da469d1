import argparse
import sys

NAME = "lane_compare"
COLUMNS = ("port", "register", "corner", "insertion_ps", "data_ps", "difference_ps", "setup_slack_ps", "hold_slack_ps")
FIGURES = COLUMNS[3:]

# figures are written to 0.1 ps, and a change of exactly the limit must not fail on float rounding
ROUNDING = 1e-6


class TableError(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as source:
        lines = source.read().split("\n")
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines:
        raise TableError(f"{path}: empty")

    header = lines[0].split("\t")
    if tuple(header) != COLUMNS:
        raise TableError(f"{path}: header {' '.join(header)}, expected {' '.join(COLUMNS)}")

    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise TableError(f"{path}:{line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
        port, register, corner = fields[:3]
        if not port or not register or not corner:
            raise TableError(f"{path}:{line_number}: empty port, register or corner")
        try:
            values = {column: float(text) for column, text in zip(FIGURES, fields[3:])}
        except ValueError:
            raise TableError(f"{path}:{line_number}: a figure is not a number")
        key = (corner, port, register)
        if key in rows:
            raise TableError(f"{path}:{line_number}: {port} {register} at {corner} listed twice")
        rows[key] = values

    corners = {}
    for corner, port, register in rows:
        corners.setdefault(corner, []).append((port, register))
    return rows, corners


def spread(rows, corner, registers):
    differences = [rows[(corner, port, register)]["difference_ps"] for port, register in registers]
    return max(differences) - min(differences)


def insertions(rows, corner, registers):
    return [rows[(corner, port, register)]["insertion_ps"] for port, register in registers]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="lane table of the new partition")
    parser.add_argument("reference", help="lane table that the tops were balanced to")
    parser.add_argument("--limit", type=float, default=5.0, help="allowed change of slack and spread, ps")
    parser.add_argument("--fast-corner", default="fast", help="corner whose fclk insertion may not grow")
    options = parser.parse_args()

    try:
        reference, reference_corners = read_table(options.reference)
        new, new_corners = read_table(options.new)
        if options.fast_corner not in reference_corners:
            raise TableError(f"{options.reference}: no {options.fast_corner} corner")
    except (TableError, OSError, UnicodeDecodeError) as error:
        print(f"{NAME}: FAIL cannot read the lane table: {error}")
        sys.exit(2)

    faults = []
    print(f"{NAME}: {options.new} against {options.reference}, limit {options.limit:.1f} ps")

    # same registers at the same corners
    for key in sorted(set(reference) - set(new)):
        faults.append(f"{key[1]} {key[2]} at {key[0]} missing")
    for key in sorted(set(new) - set(reference)):
        faults.append(f"{key[1]} {key[2]} at {key[0]} not in the reference")

    for corner in reference_corners:
        registers = sorted(set(reference_corners[corner]) & set(new_corners.get(corner, [])))
        if not registers:
            faults.append(f"no register of the reference at {corner}")
            continue

        # slack of each register
        worst = {}
        for kind in ("setup_slack_ps", "hold_slack_ps"):
            deltas = []
            for port, register in registers:
                delta = new[(corner, port, register)][kind] - reference[(corner, port, register)][kind]
                deltas.append((abs(delta), delta, port))
                if abs(delta) > options.limit + ROUNDING:
                    faults.append(f"{corner} {port} {register} {kind.split('_')[0]} slack "
                                  f"{new[(corner, port, register)][kind]:.1f} ps, reference "
                                  f"{reference[(corner, port, register)][kind]:.1f} ps ({delta:+.1f})")
            worst[kind] = max(deltas)

        # spread over the lane
        new_spread = spread(new, corner, registers)
        reference_spread = spread(reference, corner, registers)
        if abs(new_spread - reference_spread) > options.limit + ROUNDING:
            faults.append(f"{corner} spread {new_spread:.1f} ps, reference {reference_spread:.1f} ps "
                          f"({new_spread - reference_spread:+.1f})")

        # fclk insertion
        new_insertions = insertions(new, corner, registers)
        reference_insertions = insertions(reference, corner, registers)
        print(f"{NAME}: {corner} {len(registers)} registers, spread {new_spread:.1f}/{reference_spread:.1f} ps, "
              f"worst setup delta {worst['setup_slack_ps'][1]:+.1f} ps ({worst['setup_slack_ps'][2]}), "
              f"worst hold delta {worst['hold_slack_ps'][1]:+.1f} ps ({worst['hold_slack_ps'][2]}), "
              f"insertion {min(new_insertions):.1f} to {max(new_insertions):.1f}"
              f"/{min(reference_insertions):.1f} to {max(reference_insertions):.1f} ps")
        if corner == options.fast_corner:
            new_mean = sum(new_insertions) / len(new_insertions)
            reference_mean = sum(reference_insertions) / len(reference_insertions)
            print(f"{NAME}: {corner} fclk insertion latest {max(new_insertions):.1f}/{max(reference_insertions):.1f} ps, "
                  f"mean {new_mean:.1f}/{reference_mean:.1f} ps")
            if max(new_insertions) > max(reference_insertions) + ROUNDING:
                faults.append(f"{corner} fclk arrives at {max(new_insertions):.1f} ps, later than "
                              f"the reference's {max(reference_insertions):.1f} ps")

    for fault in faults[:30]:
        print(f"{NAME}: fault {fault}")
    if len(faults) > 30:
        print(f"{NAME}: {len(faults) - 30} more faults")
    if faults:
        print(f"{NAME}: FAIL {len(faults)} differences beyond the reference lane table")
        sys.exit(1)
    print(f"{NAME}: pass")


if __name__ == "__main__":
    main()
