# Timing view tables

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Put a level's derated tables into its timing model.")
    parser.add_argument("--model", required=True, help="Liberty from write_timing_model")
    parser.add_argument("--tables", required=True, help="tables from abstract_timing.tcl or top_abstract_timing.tcl")
    parser.add_argument("--clocks", help="related clock of each port, one 'port clock' a line (default: clk for all)")
    parser.add_argument("--out", required=True, help="Liberty to write")
    return parser.parse_args()


def read_tables(path):
    """Values by (kind, port, edge) and then by (first index, second index),
    the indexes, and each input's early and late capacitance by port."""
    values = {}
    indexes = {"data_slew": set(), "clock_slew": set(), "load": set()}
    capacitances = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"liberty_tables: {path} line {number} has {len(fields)} fields, not 7")
            kind, port, edge, data_slew, clock_slew, load, value = fields
            if kind in ("early_capacitance", "late_capacitance"):
                capacitances.setdefault(port, {})[kind.split("_")[0]] = float(value)
                continue
            if kind in ("setup", "hold"):
                key = (float(data_slew), float(clock_slew))
                indexes["data_slew"].add(key[0])
                indexes["clock_slew"].add(key[1])
            elif kind in ("latest", "earliest", "latest_slew", "earliest_slew"):
                key = (float(clock_slew), float(load))
                indexes["clock_slew"].add(key[0])
                indexes["load"].add(key[1])
            else:
                sys.exit(f"liberty_tables: {path} line {number} has an unknown kind {kind}")
            values.setdefault((kind, port, edge), {})[key] = float(value)
    halves = sorted(port for port, pair in capacitances.items() if len(pair) != 2)
    if halves:
        sys.exit(f"liberty_tables: {path} gives {len(halves)} ports only one of the early and late capacitance: "
                 f"{' '.join(halves[:8])}")
    return values, {name: sorted(items) for name, items in indexes.items()}, capacitances


def read_clocks(path):
    """Related clock by port."""
    clocks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"liberty_tables: {path} line {number} has {len(fields)} fields, not 2")
            clocks[fields[0]] = fields[1]
    return clocks


def matching_brace(text, start):
    """Index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("liberty_tables: unbalanced braces in the model")


def index_text(items):
    return ", ".join(f"{item:g}" for item in items)


def table_text(name, template, values, rows, columns, indent):
    missing = [(row, column) for row in rows for column in columns if (row, column) not in values]
    if missing:
        sys.exit(f"liberty_tables: {name} lacks {len(missing)} table points, first {missing[0]}")
    lines = [f"{indent}{name}({template}) {{"]
    body = ", \\\n".join(f'{indent}  "' + ", ".join(f"{values[(row, column)]:.5f}" for column in columns) + '"'
                         for row in rows)
    lines.append(f"{indent}  values( \\\n{body});")
    lines.append(f"{indent}}}")
    return "\n".join(lines)


# Setup and hold of an input over data and clock slew, from paths that
# the level's derates already cover, since its parent derates no check arc
def input_arcs(port, clock, values, indexes, indent):
    groups = []
    for kind, timing_type in (("hold", "hold_rising"), ("setup", "setup_rising")):
        tables = []
        for edge in ("rise", "fall"):
            tables.append(table_text(f"{edge}_constraint", "check_template", values[(kind, port, edge)],
                                     indexes["data_slew"], indexes["clock_slew"], indent + "  "))
        groups.append(f'{indent}timing() {{\n{indent}  related_pin : "{clock}";\n{indent}  timing_type : {timing_type};\n'
                      + "\n".join(tables) + f"\n{indent}}}")
    return groups


# Clock to output and the port's slew over clock slew and load, nominal,
# since the parent derates a macro's delay arcs. One arc holds one delay, and
# the latest and earliest paths differ by the kit's smaller pin
# capacitances for the earliest. Each output therefore gets two arcs,
# conditioned on the related clock's level after the edge, which OpenSTA
# both keeps while no case analysis sets that clock: the later serves
# setup, the earlier hold.
def output_arcs(port, clock, values, indexes, indent):
    groups = []
    for kind, level in (("latest", clock), ("earliest", f"!{clock}")):
        tables = []
        for edge in ("rise", "fall"):
            tables.append(table_text(f"cell_{edge}", "delay_template", values[(kind, port, edge)],
                                     indexes["clock_slew"], indexes["load"], indent + "  "))
            tables.append(table_text(f"{edge}_transition", "delay_template", values[(f"{kind}_slew", port, edge)],
                                     indexes["clock_slew"], indexes["load"], indent + "  "))
        groups.append(f'{indent}timing() {{\n{indent}  related_pin : "{clock}";\n{indent}  timing_type : rising_edge;\n'
                      f'{indent}  when : "{level}";\n{indent}  sdf_cond : "{level}";\n' + "\n".join(tables) + f"\n{indent}}}")
    return groups


def group_text(body, name):
    """The first group called name in body, braces included, or None."""
    match = re.search(r"\b" + re.escape(name) + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        return None
    end = matching_brace(body, match.end() - 1)
    return body[match.start():end + 1]


# Early and late capacitance of an input, after the model's single one. The
# model takes the late total of the pin's net, and the parent loads its
# driver with the early one in early analysis.
def add_capacitance_range(port, block, pair):
    """The pin group with the range, or None for a pin that is no input."""
    direction = re.search(r"direction\s*:\s*(\w+)", block)
    if not direction or direction.group(1) != "input":
        return None
    single = re.search(r"\n(\s*)capacitance\s*:\s*([-0-9.eE+]+)\s*;", block)
    if not single:
        sys.exit(f"liberty_tables: input pin {port} has no capacitance in the model")
    if abs(float(single.group(2)) - pair["late"]) > 0.001 + 0.001 * pair["late"]:
        sys.exit(f"liberty_tables: input pin {port} has {single.group(2)} fF in the model against "
                 f"{pair['late']:.4f} fF late in the tables")
    if pair["early"] > pair["late"]:
        sys.exit(f"liberty_tables: input pin {port} is heavier early ({pair['early']:.4f} fF) than late")
    indent = single.group(1)
    ranges = "".join(f"\n{indent}{edge}_capacitance_range({pair['early']:.4f}, {pair['late']:.4f});"
                     for edge in ("rise", "fall"))
    return block[:single.end()] + ranges + block[single.end():]


def rewrite_pin(port, clock, block, values, indexes):
    """The pin group with new arcs, or None where the tables don't cover it."""
    direction = re.search(r"direction\s*:\s*(\w+)", block)
    if not direction:
        sys.exit(f"liberty_tables: pin {port} has no direction")
    first_timing = re.search(r"\n(\s*)timing\(\)\s*\{", block)
    if first_timing:
        indent = first_timing.group(1)
        head = block[:first_timing.start()]
    else:
        # A port that the model gave no arc, such as a scan input before
        # the chains are stitched
        head = block[:block.rstrip().rfind("}")].rstrip()
        indent = re.search(r"\n(\s*)direction", block).group(1)
    if direction.group(1) == "input":
        if ("setup", port, "rise") not in values:
            return None
        groups = input_arcs(port, clock, values, indexes, indent)
    elif direction.group(1) == "output":
        if ("latest", port, "rise") not in values:
            return None
        # Drop the model's output capacitance, the level's own wire to the
        # port, which the parent would add to the load that indexes the tables
        head = re.sub(r"capacitance\s*:\s*[-0-9.eE+]+\s*;", "capacitance : 0.0000;", head, count=1)
        groups = output_arcs(port, clock, values, indexes, indent)
    else:
        return None
    closing = block[block.rstrip().rfind("}"):]
    return head + "\n" + "\n".join(groups) + "\n" + indent[:-2] + closing.lstrip()


def main():
    arguments = parse_arguments()
    text = open(arguments.model).read()
    values, indexes, capacitances = read_tables(arguments.tables)
    for name, items in indexes.items():
        if len(items) < 2:
            sys.exit(f"liberty_tables: the tables have {len(items)} values of {name}, too few for an index")

    # Templates for the new tables, after the model's own
    templates = (
        "  lu_table_template(check_template) {\n"
        "    variable_1 : constrained_pin_transition;\n"
        "    variable_2 : related_pin_transition;\n"
        f'    index_1("{index_text(indexes["data_slew"])}");\n'
        f'    index_2("{index_text(indexes["clock_slew"])}");\n'
        "  }\n"
        "  lu_table_template(delay_template) {\n"
        "    variable_1 : input_net_transition;\n"
        "    variable_2 : total_output_net_capacitance;\n"
        f'    index_1("{index_text(indexes["clock_slew"])}");\n'
        f'    index_2("{index_text(indexes["load"])}");\n'
        "  }\n")
    anchor = re.search(r"\n(\s*)lu_table_template\(", text)
    if not anchor:
        sys.exit("liberty_tables: the model has no lu_table_template")
    text = text[:anchor.start() + 1] + templates + text[anchor.start() + 1:]

    # Leave out a port whose tables lack points, as a port without fanout in
    # a tile that is placed but not yet stitched for scan
    incomplete = set()
    for (kind, port, edge), points in values.items():
        if kind in ("setup", "hold"):
            wanted = [(row, column) for row in indexes["data_slew"] for column in indexes["clock_slew"]]
        else:
            wanted = [(row, column) for row in indexes["clock_slew"] for column in indexes["load"]]
        if any(point not in points for point in wanted):
            incomplete.add(port)
    if incomplete:
        print(f"liberty_tables: the model's arcs kept for {len(incomplete)} ports whose tables lack points: "
              f"{' '.join(sorted(incomplete)[:8])}")
    values = {key: points for key, points in values.items() if key[1] not in incomplete}

    # Relate every port of the tables to its clock, clk where no map is given
    ports = {port for (_, port, _) in values}
    clocks = read_clocks(arguments.clocks) if arguments.clocks else dict.fromkeys(ports, "clk")
    unrelated = sorted(ports - set(clocks))
    if unrelated:
        sys.exit(f"liberty_tables: {len(unrelated)} ports of the tables have no related clock: {' '.join(unrelated[:8])}")

    # Give every input its capacitance range, from the end so that offsets hold
    ranged = set()
    for match in reversed(list(re.finditer(r'pin\("([^"]+)"\)\s*\{', text))):
        port = match.group(1)
        if port not in capacitances:
            continue
        end = matching_brace(text, match.end() - 1)
        new = add_capacitance_range(port, text[match.start():end + 1], capacitances[port])
        if new is not None:
            text = text[:match.start()] + new + text[end + 1:]
            ranged.add(port)
    missing = sorted(set(capacitances) - ranged)
    if missing:
        sys.exit(f"liberty_tables: {len(missing)} ports with a capacitance range have no input pin in the model: "
                 f"{' '.join(missing[:8])}")

    # Rewrite every pin that the tables cover, from the end so that offsets hold
    pins = list(re.finditer(r'pin\("([^"]+)"\)\s*\{', text))
    rewritten = set()
    for match in reversed(pins):
        port = match.group(1)
        end = matching_brace(text, match.end() - 1)
        block = text[match.start():end + 1]
        new = rewrite_pin(port, clocks.get(port), block, values, indexes)
        if new is not None:
            text = text[:match.start()] + new + text[end + 1:]
            rewritten.add(port)

    # Every port in the tables must have found its pin
    lost = sorted(ports - rewritten)
    if lost:
        sys.exit(f"liberty_tables: {len(lost)} ports of the tables have no pin with arcs in the model: {' '.join(lost[:8])}")
    with open(arguments.out, "w") as out:
        out.write(text)
    print(f"liberty_tables: wrote {arguments.out}, {len(rewritten)} pins with new arcs, "
          f"{len(ranged)} inputs with an early and a late capacitance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
