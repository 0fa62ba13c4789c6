"""Usage: view_arcs.py VIEW GUARD_PS [SIDE_VIEW PORT...]

Each named port's check groups in VIEW give way to those of SIDE_VIEW, with their table templates copied under
new names, and SIDE_VIEW is removed. Every check then grows by GUARD_PS, every late delay grows by it and every
early delay (the groups with an sdf_cond) shrinks by it. VIEW is rewritten in place.
"""

import os
import re
import sys

CHECK_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling")
DELAY_TYPES = ("combinational", "rising_edge", "falling_edge")


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError("unbalanced braces")


def pin_group(text, port):
    match = re.search(r'\n(\s*)pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
    if not match:
        raise SystemExit(f"view_arcs: no pin {port}")
    return match.start() + 1, block_end(text, match.start())


def timing_groups(text, start, end):
    groups = []
    for match in re.finditer(r'\n\s*timing\s*\(\s*\)\s*\{', text[start:end]):
        group_start = start + match.start() + 1
        groups.append((group_start, block_end(text, group_start)))
    return groups


def timing_type(group):
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    return kind.group(1) if kind else "combinational"


def is_check(group):
    return timing_type(group) in CHECK_TYPES


def splice(view, side, ports):
    side_templates = {}
    for match in re.finditer(r'\n\s*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{', side):
        side_templates[match.group(1)] = side[match.start() + 1:block_end(side, match.start())]

    new_templates = {}
    for port in ports:
        side_start, side_end = pin_group(side, port)
        arcs = [side[start:end] for start, end in timing_groups(side, side_start, side_end)
                if is_check(side[start:end])]
        if not arcs:
            raise SystemExit(f"view_arcs: the side view has no check on {port}")
        renamed = []
        for arc in arcs:
            for template in set(re.findall(r"_constraint\s*\(\s*(\w+)\s*\)", arc)):
                if template == "scalar":
                    continue
                if template not in side_templates:
                    raise SystemExit(f"view_arcs: no template {template} in the side view")
                new_name = f"ideal_{template}"
                new_templates[new_name] = side_templates[template].replace(template, new_name, 1)
                arc = re.sub(r"\(\s*%s\s*\)" % template, f"({new_name})", arc)
            renamed.append(arc)

        view_start, view_end = pin_group(view, port)
        groups = timing_groups(view, view_start, view_end)
        kept = [view[start:end] for start, end in groups if not is_check(view[start:end])]
        if len(kept) == len(groups):
            raise SystemExit(f"view_arcs: the view has no check on {port} to replace")
        head = view[view_start:groups[0][0]]
        indent = re.match(r"\s*", view[groups[0][0]:]).group(0)
        body = "\n".join(indent + group.strip() for group in kept + renamed)
        note = f"{indent}/* checks from ideal clocks: the port's bound ignores clock latency */\n"
        closing = re.search(r"\n(\s*)\}\s*$", view[view_start:view_end]).group(1)
        view = view[:view_start] + head.rstrip() + "\n" + note + body + "\n" + closing + "}" + view[view_end:]

    last = None
    for last in re.finditer(r'\n\s*lu_table_template\s*\(\s*\w+\s*\)\s*\{', view):
        pass
    if last is None:
        raise SystemExit("view_arcs: the view has no table template")
    insert_at = block_end(view, last.start())
    return view[:insert_at] + "".join("\n  " + text.strip() for text in new_templates.values()) + view[insert_at:]


def shift_tables(group, names, amount):
    """Adds amount to every number in the values() of the named tables of a timing group."""
    def shift_values(match):
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                         lambda number: f"{float(number.group(0)) + amount:.6g}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    count = 0
    for name in names:
        for match in list(re.finditer(r"\n\s*%s\s*\(\s*\w+\s*\)\s*\{" % name, group))[::-1]:
            end = block_end(group, match.start())
            table = re.sub(r"(values\s*\()(.*?)(\)\s*;)", shift_values, group[match.start():end], flags=re.S)
            group = group[:match.start()] + table + group[end:]
            count += 1
    return group, count


def guard(view, amount):
    pieces = []
    position = 0
    tables = 0
    for match in re.finditer(r'\n\s*timing\s*\(\s*\)\s*\{', view):
        start = match.start() + 1
        if start < position:
            continue
        end = block_end(view, start)
        group = view[start:end]
        kind = timing_type(group)
        if kind in CHECK_TYPES:
            group, count = shift_tables(group, ("rise_constraint", "fall_constraint"), amount)
        elif kind in DELAY_TYPES:
            early = "sdf_cond" in group
            group, count = shift_tables(group, ("cell_rise", "cell_fall"), -amount if early else amount)
        else:
            count = 0
        tables += count
        pieces.append(view[position:start] + group)
        position = end
    pieces.append(view[position:])
    if tables == 0:
        raise SystemExit("view_arcs: no check or delay table to guard")
    return "".join(pieces), tables


def main():
    if len(sys.argv) < 3 or len(sys.argv) == 4:
        raise SystemExit(__doc__)
    view_path, amount = sys.argv[1], float(sys.argv[2])
    side_path, ports = (sys.argv[3], sys.argv[4:]) if len(sys.argv) > 4 else (None, [])
    view = open(view_path).read()

    notes = []
    if side_path:
        view = splice(view, open(side_path).read(), ports)
        os.remove(side_path)
        notes.append(f"checks of {' '.join(ports)} from ideal clocks")
    view, tables = guard(view, amount)
    notes.append(f"a guard band of {amount:g} ps on {tables} check and delay tables")

    first_line = view.index("\n") + 1
    view = view[:first_line] + f"/* {', '.join(notes)}, put in by flow/scripts/view_arcs.py */\n" + view[first_line:]
    with open(view_path, "w") as handle:
        handle.write(view)
    print(f"view_arcs: {view_path}: {', '.join(notes)}")


if __name__ == "__main__":
    main()
