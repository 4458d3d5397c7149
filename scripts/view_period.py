#!/usr/bin/env python3
"""Checks that each Liberty view's minimum period of a clock lies within that clock's period in the level's SDC."""
import argparse
import os
import re
import sys

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class CheckError(Exception):
    pass


def tcl_lines(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return re.sub(r"\\\n\s*", " ", text).splitlines()


def resolve_source(argument, variables, path):
    joined = re.fullmatch(r"\[file join \$(\w+) (\S+)\]", argument)
    if joined:
        if joined.group(1) not in variables:
            raise CheckError(f"{path}: cannot follow source {argument}")
        return os.path.join(str(variables[joined.group(1)]), joined.group(2))
    if "$" in argument or "[" in argument:
        raise CheckError(f"{path}: cannot follow source {argument}")
    return argument


def sdc_periods(path, clock, variables, periods, depth=0):
    """Follows the SDC and the files it sources in order, and lists each period given to the clock (ps)."""
    if depth > 20:
        raise CheckError(f"{path}: sources nest too deep")
    for line in tcl_lines(path):
        words = re.sub(r";\s*#.*", "", line).split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set" and len(words) >= 3:
            value = " ".join(words[2:])
            if value == "[file dirname [info script]]":
                variables[words[1]] = os.path.dirname(path)
            else:
                try:
                    variables[words[1]] = float(value)
                except ValueError:
                    variables.pop(words[1], None)
        elif words[0] == "source" and len(words) >= 2:
            target = resolve_source(" ".join(words[1:]), variables, path)
            # Helpers that a tool installs lie outside the repository and create no clock
            if os.path.isabs(target) and not os.path.abspath(target).startswith(os.getcwd() + os.sep):
                continue
            sdc_periods(target, clock, variables, periods, depth + 1)
        elif words[0] == "set_units" and "-time" in words:
            unit = words[words.index("-time") + 1]
            if unit not in ("ps", "1ps"):
                raise CheckError(f"{path}: time unit {unit} is not ps")
        elif words[0] == "create_clock" and "-name" in words and words[words.index("-name") + 1] == clock:
            if "-period" not in words:
                raise CheckError(f"{path}: clock {clock} has no -period")
            value = words[words.index("-period") + 1]
            if value.startswith("$"):
                if not isinstance(variables.get(value[1:]), float):
                    raise CheckError(f"{path}: period {value} of {clock} is not a number")
                periods.append(variables[value[1:]])
            else:
                try:
                    periods.append(float(value))
                except ValueError:
                    raise CheckError(f"{path}: period {value} of {clock} is not a number")


def clock_period(path, clock):
    periods = []
    sdc_periods(path, clock, {}, periods)
    if not periods:
        raise CheckError(f"{path}: no create_clock for {clock}")
    if len(set(periods)) > 1:
        raise CheckError(f"{path}: {clock} is created with periods {', '.join(f'{p:g}' for p in periods)}")
    return periods[0]


LIBERTY_TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_][\w.]*\s*\((?P<group_argument>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(?P<simple_name>[A-Za-z_]\w*)\s*:\s*(?P<simple_value>[^;{}]*);)
  | (?P<complex>(?P<complex_name>[A-Za-z_]\w*)\s*\((?P<complex_value>[^)]*)\)\s*;)
""", re.VERBOSE)


def minimum_periods(path, clock):
    """A Liberty file's library name, its time unit in ps, and every minimum_period value of the clock's pin."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\n", " ", text)

    unit = None
    library = None
    stack = []
    found = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            name = match.group("open").split("(", 1)[0].strip()
            if name == "library" and not stack:
                library = match.group("group_argument").strip().strip('"')
            stack.append({"group": name, "argument": match.group("group_argument").strip().strip('"'),
                          "attributes": {}, "values": []})
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group["group"] in ("rise_constraint", "fall_constraint") and stack:
                stack[-1]["values"].extend(group["values"])
            elif group["group"] == "timing" and stack and stack[-1]["group"] == "pin" \
                    and stack[-1]["argument"] == clock \
                    and group["attributes"].get("timing_type") == "minimum_period" \
                    and group["attributes"].get("related_pin", clock) == clock:
                if not group["values"]:
                    raise CheckError(f"{path}: minimum_period of {clock} has no values")
                found.append(max(group["values"]))
        elif match.group("simple"):
            name = match.group("simple_name")
            value = match.group("simple_value").strip().strip('"')
            if name == "time_unit" and len(stack) == 1:
                unit = value
            elif stack:
                stack[-1]["attributes"][name] = value
        elif match.group("complex") and match.group("complex_name") == "values" and stack:
            try:
                numbers = [float(number) for number in
                           re.split(r"[,\s]+", match.group("complex_value").replace('"', " ").strip())]
            except ValueError:
                raise CheckError(f"{path}: unreadable values ({match.group('complex_value')[:40]})")
            stack[-1]["values"].extend(numbers)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if unit not in TIME_UNITS:
        raise CheckError(f"{path}: time unit {unit} is not known")
    return library, TIME_UNITS[unit], found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints that the views were timed with")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("views", nargs="+", help="Liberty views, one a corner")
    arguments = parser.parse_args()

    failures = []
    try:
        period = clock_period(arguments.sdc, arguments.clock)
    except CheckError as error:
        sys.exit(f"view_period: {error}")

    for path in arguments.views:
        try:
            library, scale, values = minimum_periods(path, arguments.clock)
        except CheckError as error:
            failures.append(f"view_period: {error}")
            continue
        # the views' libraries are named DESIGN_CORNER
        corner = library.rsplit("_", 1)[-1] if library and "_" in library else "?"
        if not values:
            failures.append(f"view_period: {path} at {corner}: no minimum_period for {arguments.clock}")
            continue
        minimum = max(values) * scale
        if minimum > period:
            failures.append(f"view_period: {path} at {corner}: minimum period of {arguments.clock} "
                            f"{minimum:.1f} ps is above its period of {period:g} ps ({arguments.sdc})")
        else:
            print(f"view_period: {path} at {corner}: minimum period of {arguments.clock} "
                  f"{minimum:.1f} ps, period {period:g} ps")

    for failure in failures:
        print(failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
