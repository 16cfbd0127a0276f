#!/usr/bin/env python3
# ==============================================================================
# check_sdc_standalone.py        Constraint file that stands alone for integration
# ==============================================================================
"""Holds an SDC file to plain SDC: no sourced files, no variables, no Tcl
commands or control structures, only listed SDC commands and literal numbers.

Each check prints PASS or FAIL with its figures, and the script exits 1 if
any check fails or the file cannot be read or parsed.
"""

import argparse
import bisect
import re
import sys
from collections import Counter
from pathlib import Path

NUMBER = "number"
NUMBERS = "numbers"
CASE = "case"
NAME = "name"
OBJECTS = "objects"

VARIABLE_PATTERN = re.compile(r"\$(\{[^}]*\}|(?:[A-Za-z0-9_]|::)+)")
NUMBER_PATTERN = re.compile(r"[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?")
CASE_VALUES = {"0", "1", "zero", "one", "rise", "rising", "fall", "falling"}
SHOWN_LINES = 5


# ------------------------------------------------------------------------------
# Allowed commands
# ------------------------------------------------------------------------------

class Spec:
    def __init__(self, flags=(), values=None, positional=(), required=0):
        self.flags = set(flags)
        self.values = values or {}
        self.positional = list(positional)
        self.required = required


PATH_OPTIONS = {option: OBJECTS for option in (
    "-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
    "-rise_through", "-fall_through")}
PORT_DELAY = Spec(
    flags=("-rise", "-fall", "-min", "-max", "-add_delay", "-clock_fall", "-level_sensitive",
           "-network_latency_included", "-source_latency_included"),
    values={"-clock": OBJECTS, "-reference_pin": OBJECTS},
    positional=(NUMBER, OBJECTS), required=2)
PATH_DELAY = Spec(flags=("-rise", "-fall", "-ignore_clock_latency", "-reset_path"),
                  values={**PATH_OPTIONS, "-comment": NAME}, positional=(NUMBER,), required=1)
DESIGN_RULE = Spec(flags=("-rise", "-fall", "-clock_path", "-data_path"),
                   positional=(NUMBER, OBJECTS), required=2)

COMMANDS = {
    "current_design": Spec(positional=(NAME,)),
    "create_clock": Spec(flags=("-add",), values={"-name": NAME, "-period": NUMBER, "-waveform": NUMBERS,
                                                 "-comment": NAME},
                         positional=(OBJECTS,)),
    "create_generated_clock": Spec(
        flags=("-add", "-invert", "-combinational", "-preinvert"),
        values={"-name": NAME, "-source": OBJECTS, "-master_clock": OBJECTS, "-divide_by": NUMBER,
                "-multiply_by": NUMBER, "-duty_cycle": NUMBER, "-edges": NUMBERS, "-edge_shift": NUMBERS,
                "-comment": NAME},
        positional=(OBJECTS,), required=1),
    "set_clock_uncertainty": Spec(flags=("-setup", "-hold", "-rise", "-fall"), values=PATH_OPTIONS,
                                  positional=(NUMBER, OBJECTS), required=1),
    "set_propagated_clock": Spec(positional=(OBJECTS,), required=1),
    "set_clock_latency": Spec(flags=("-rise", "-fall", "-min", "-max", "-source", "-early", "-late"),
                              values={"-clock": OBJECTS}, positional=(NUMBER, OBJECTS), required=2),
    "set_input_delay": PORT_DELAY,
    "set_output_delay": PORT_DELAY,
    "set_driving_cell": Spec(
        flags=("-rise", "-fall", "-min", "-max", "-dont_scale", "-no_design_rule", "-clock_fall"),
        values={"-lib_cell": NAME, "-library": NAME, "-pin": NAME, "-from_pin": NAME, "-multiply_by": NUMBER,
                "-input_transition_rise": NUMBER, "-input_transition_fall": NUMBER, "-clock": OBJECTS},
        positional=(OBJECTS,), required=1),
    "set_load": Spec(flags=("-rise", "-fall", "-min", "-max", "-subtract_pin_load", "-pin_load", "-wire_load"),
                     positional=(NUMBER, OBJECTS), required=2),
    "set_case_analysis": Spec(positional=(CASE, OBJECTS), required=2),
    "set_false_path": Spec(flags=("-setup", "-hold", "-rise", "-fall", "-reset_path"),
                           values={**PATH_OPTIONS, "-comment": NAME}),
    "set_max_delay": PATH_DELAY,
    "set_min_delay": PATH_DELAY,
    "set_multicycle_path": Spec(flags=("-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path"),
                                values={**PATH_OPTIONS, "-comment": NAME}, positional=(NUMBER,), required=1),
    "set_timing_derate": Spec(flags=("-early", "-late", "-rise", "-fall", "-clock", "-data", "-cell_delay",
                                     "-cell_check", "-net_delay", "-static", "-dynamic", "-increment"),
                              positional=(NUMBER, OBJECTS), required=1),
    "set_clock_groups": Spec(flags=("-asynchronous", "-logically_exclusive", "-physically_exclusive",
                                    "-allow_paths"),
                             values={"-name": NAME, "-group": OBJECTS, "-comment": NAME}),
    "set_input_transition": Spec(flags=("-rise", "-fall", "-min", "-max", "-clock_fall"),
                                 values={"-clock": OBJECTS}, positional=(NUMBER, OBJECTS), required=2),
    "set_max_transition": DESIGN_RULE,
    "set_max_fanout": Spec(positional=(NUMBER, OBJECTS), required=2),
    "set_max_capacitance": Spec(positional=(NUMBER, OBJECTS), required=2),
    "set_disable_timing": Spec(values={"-from": NAME, "-to": NAME}, positional=(OBJECTS,), required=1),
    "set_units": Spec(values={option: NAME for option in (
        "-time", "-capacitance", "-resistance", "-voltage", "-current", "-power", "-distance")}),
    "set_wire_load_model": Spec(flags=("-min", "-max"), values={"-name": NAME, "-library": NAME},
                                positional=(OBJECTS,)),
    "group_path": Spec(flags=("-default",), values={**PATH_OPTIONS, "-name": NAME, "-weight": NUMBER,
                                                    "-comment": NAME}),
}

QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}

# The SDC format counts list among its own commands, and the timer's
# write_sdc joins object queries with it (set_false_path -from [list ...]).
# It computes nothing, so it is accepted inside brackets and nowhere else.
GROUPING = {"list"}

CONTROL = {"if", "else", "elseif", "for", "foreach", "while", "switch", "proc", "return", "break",
           "continue", "uplevel", "upvar", "eval", "catch", "try", "namespace", "apply", "after"}
TCL_COMMANDS = CONTROL | {
    "append", "array", "binary", "clock", "close", "concat", "dict", "encoding", "error", "exec",
    "exit", "expr", "file", "flush", "format", "gets", "glob", "global", "incr", "info", "interp",
    "join", "lappend", "lassign", "lindex", "linsert", "list", "llength", "lmap", "load", "lrange",
    "lrepeat", "lreplace", "lreverse", "lsearch", "lset", "lsort", "open", "package", "puts", "pwd",
    "read", "regexp", "regsub", "rename", "scan", "seek", "set", "socket", "source", "split",
    "string", "subst", "tell", "throw", "time", "trace", "unset", "update", "variable", "vwait"}


# ------------------------------------------------------------------------------
# Tcl reader
# ------------------------------------------------------------------------------

class ParseError(Exception):
    def __init__(self, message, index):
        super().__init__(message)
        self.index = index


class Word:
    def __init__(self):
        self.text = ""
        self.braced = False
        self.expanded = False
        self.variables = []
        self.commands = []

    @property
    def literal(self):
        return not self.variables and not self.commands and not self.expanded


class Command:
    def __init__(self, words, start, end, nested):
        self.words = words
        self.start = start
        self.end = end
        self.nested = nested

    @property
    def name(self):
        return self.words[0].text if self.words[0].literal else "(substituted)"


class Reader:
    """Splits Tcl text into commands and words by the Tcl quoting rules, so
    that a $ or [ inside braces is read as a literal, as the timer reads it."""

    SPACE = " \t\r\f\v"

    def __init__(self, text):
        # Continuation lines are joined first. The replacement keeps every
        # offset, so line numbers stay those of the file.
        self.text = text.replace("\\\n", "  ")
        self.line_starts = [0] + [index + 1 for index, char in enumerate(text) if char == "\n"]

    def line_of(self, index):
        return bisect.bisect_right(self.line_starts, index)

    def script(self, index=0, close=None, nested=False):
        text = self.text
        commands = []
        while True:
            while index < len(text) and (text[index] in self.SPACE or text[index] in "\n;"):
                index += 1
            if index >= len(text):
                if close:
                    raise ParseError("missing close-bracket", index)
                return commands, index
            if text[index] == close:
                return commands, index
            if text[index] == "#":
                while index < len(text) and text[index] != "\n":
                    index += 1
                continue
            start = index
            words = []
            while True:
                while index < len(text) and text[index] in self.SPACE:
                    index += 1
                if index >= len(text) or text[index] in "\n;" or text[index] == close:
                    break
                word, index = self.word(index, close)
                words.append(word)
            commands.append(Command(words, start, index, nested))

    def ends_word(self, index, close):
        return index >= len(self.text) or self.text[index] in self.SPACE + "\n;" or self.text[index] == close

    def word(self, index, close):
        text = self.text
        word = Word()
        if text.startswith("{*}", index) and not self.ends_word(index + 3, close):
            word.expanded = True
            index += 3
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if index >= len(text):
                    raise ParseError("missing close-brace", start - 1)
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            word.text = text[start:index - 1]
            word.braced = True
            if not self.ends_word(index, close):
                raise ParseError("extra characters after close-brace", index)
            return word, index
        quoted = text[index] == '"'
        if quoted:
            index += 1
        while True:
            if index >= len(text):
                if quoted:
                    raise ParseError("missing close-quote", index)
                return word, index
            char = text[index]
            if quoted and char == '"':
                index += 1
                if not self.ends_word(index, close):
                    raise ParseError("extra characters after close-quote", index)
                return word, index
            if not quoted and self.ends_word(index, close):
                return word, index
            if char == "\\":
                word.text += text[index:index + 2]
                index += 2
            elif char == "$":
                index = self.variable(word, index)
            elif char == "[":
                commands, index = self.script(index + 1, "]", nested=True)
                if index >= len(text) or text[index] != "]":
                    raise ParseError("missing close-bracket", index)
                word.commands.extend(commands)
                word.text += "[...]"
                index += 1
            else:
                word.text += char
                index += 1

    def variable(self, word, index):
        text = self.text
        match = VARIABLE_PATTERN.match(text, index)
        if not match:
            word.text += "$"
            return index + 1
        word.variables.append(match.group(1).strip("{}"))
        word.text += match.group(0)
        return match.end()


def all_commands(commands):
    for command in commands:
        yield command
        for word in command.words:
            yield from all_commands(word.commands)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def is_number(word):
    return word.literal and NUMBER_PATTERN.fullmatch(word.text) is not None


def check_arguments(command, spec):
    """Problems with the options and values of one allowed command."""
    problems = []
    numbers = []
    positional = []
    words = command.words[1:]
    index = 0
    while index < len(words):
        word = words[index]
        option = word.text if word.literal else ""
        if option.startswith("-") and not NUMBER_PATTERN.fullmatch(option):
            if option in spec.flags:
                index += 1
                continue
            if option not in spec.values:
                problems.append(f"unknown option {option}")
                index += 1
                continue
            if index + 1 >= len(words):
                problems.append(f"{option} has no value")
                break
            kind = spec.values[option]
            if kind in (NUMBER, NUMBERS):
                numbers.append((option, kind, words[index + 1]))
            index += 2
            continue
        positional.append(word)
        index += 1

    if not spec.required <= len(positional) <= len(spec.positional):
        wanted = (f"{spec.required}" if spec.required == len(spec.positional)
                  else f"{spec.required} to {len(spec.positional)}")
        problems.append(f"{plural(positional, 'value')} where {wanted} belong")
    for kind, word in zip(spec.positional, positional):
        if kind in (NUMBER, CASE, NUMBERS):
            numbers.append(("value", kind, word))
    return problems, numbers


def bad_number(kind, word):
    if kind == NUMBER:
        return not is_number(word)
    if kind == CASE:
        return not (word.literal and word.text in CASE_VALUES)
    items = word.text.split()
    return not word.literal or not items or not all(NUMBER_PATTERN.fullmatch(item) for item in items)


def plural(items, one, many=None):
    count = len(items)
    return f"{count} {one if count == 1 else many or one + 's'}"


class Checker:
    def __init__(self):
        self.failed = 0

    def result(self, name, offenders, passed_detail, failed_detail, reader):
        passed = not offenders
        print(f"{'PASS' if passed else 'FAIL'} {name:<12} {passed_detail if passed else failed_detail}")
        if not passed:
            self.failed += 1
            for command, reason in offenders[:SHOWN_LINES]:
                source = " ".join(reader.text[command.start:command.end].split())
                if len(source) > 110:
                    source = source[:107] + "..."
                print(f"     line {reader.line_of(command.start)}: {source}  ({reason})")


def check_file(path):
    text = path.read_text(errors="replace")
    reader = Reader(text)
    check = Checker()
    try:
        commands, _ = reader.script()
    except ParseError as error:
        print(f"FAIL {'parse':<12} {error} at line {reader.line_of(error.index)}")
        return 1
    print(f"PASS {'parse':<12} {len(commands)} commands, continuation lines joined")

    sources, variables, tcl, unknown, arguments, numbers = [], [], [], [], [], []
    for command in all_commands(commands):
        if not command.words:
            continue
        head = command.words[0]
        name = command.name
        names = [variable for word in command.words for variable in word.variables]
        # Tcl commands such as expr and if substitute inside their braced
        # arguments, though no SDC command does.
        if name not in COMMANDS and not (command.nested and name in QUERIES | GROUPING):
            names += [match.strip("{}") for word in command.words if word.braced
                      for match in VARIABLE_PATTERN.findall(word.text)]
        if names:
            variables.append((command, "reads $" + ", $".join(dict.fromkeys(names))))
        if any(word.expanded for word in command.words):
            tcl.append((command, "argument expansion {*}"))
        if name == "source":
            sources.append((command, "sources a file"))
        elif not head.literal:
            unknown.append((command, "command name is substituted"))
        elif command.nested and name in QUERIES | GROUPING:
            continue
        elif name in COMMANDS and not command.nested:
            problems, values = check_arguments(command, COMMANDS[name])
            arguments.extend((command, problem) for problem in problems)
            numbers.extend((command, f"{option} is {word.text!r}, not "
                                     + ("a case value" if kind == CASE else "a literal number"))
                           for option, kind, word in values if bad_number(kind, word))
        elif name in CONTROL:
            tcl.append((command, f"control structure or procedure {name}"))
        elif name in TCL_COMMANDS:
            where = " inside brackets" if command.nested else ""
            tcl.append((command, f"Tcl command {name}{where}"))
        else:
            where = "object query" if command.nested else "SDC command"
            unknown.append((command, f"{name} is not an allowed {where}"))

    counts = Counter(command.name for command in commands if command.words)
    queries = Counter(command.name for command in all_commands(commands) if command.nested and command.words)
    print()
    print(f"     {'command':<28} {'count':>6}")
    for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        mark = "" if name in COMMANDS else "  not allowed"
        print(f"     {name:<28} {count:>6}{mark}")
    for name, count in sorted(queries.items(), key=lambda item: (-item[1], item[0])):
        print(f"     [{name}]{'':<{max(0, 26 - len(name))}} {count:>6}")
    print()

    off_list = set(counts) - set(COMMANDS)
    check.result("source", sources, "no file is sourced",
                 f"files sourced by {plural(sources, 'command')}", reader)
    check.result("variables", variables, "no variable is read",
                 f"variables read by {plural(variables, 'command')}", reader)
    check.result("tcl", tcl, "no expr, set, control structure, procedure or other Tcl command",
                 plural(tcl, "Tcl command or construct", "Tcl commands or constructs"), reader)
    check.result("commands", unknown,
                 f"all {len(counts)} kinds of command on the SDC list, every query allowed" if not off_list
                 else "no command off the SDC list besides those above",
                 f"{plural(unknown, 'command')} off the SDC list", reader)
    check.result("arguments", arguments, "every option known to its command and every value in place",
                 plural(arguments, "unknown option or misplaced value", "unknown options or misplaced values"),
                 reader)
    check.result("numbers", numbers, "every delay, period, load and factor is a literal number",
                 plural(numbers, "value that is not a literal number", "values that are not literal numbers"),
                 reader)
    if not commands:
        print(f"FAIL {'content':<12} the file holds no command")
        check.failed += 1

    print(f"{check.failed} checks failed" if check.failed else "all checks passed")
    return 1 if check.failed else 0


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL {'arguments':<12} {message}")
        sys.exit(1)


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("sdc", type=Path)
    args = parser.parse_args()

    print(f"sdc  {args.sdc}")
    try:
        if args.sdc.stat().st_size == 0:
            raise ValueError("the file is empty")
        return check_file(args.sdc)
    except (OSError, ValueError, UnicodeError) as error:
        print(f"FAIL {'input':<12} {error.__class__.__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
