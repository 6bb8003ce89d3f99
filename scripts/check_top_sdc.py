#!/usr/bin/env python3
"""Timing exceptions of a top around ccd, and the reset arcs of its model"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

HELPER = "/opt/signoff/sdc.tcl"
REFUSED = {
    "set_false_path": "false path",
    "set_max_delay": "max delay",
    "set_min_delay": "min delay",
    "set_multicycle_path": "multicycle path",
    "set_clock_groups": "clock groups",
    "set_disable_timing": "disabled arc",
    "set_clock_sense": "clock sense",
    "set_sense": "clock sense",
    "set_data_check": "data check",
    "set_logic_zero": "constant",
    "set_logic_one": "constant",
    "set_logic_dc": "constant",
    "reset_path": "path reset",
}
# The mode's only constant: scan enable, held low or high
CASE_PORTS = {"scan_en"}
DYNAMIC = {"eval", "uplevel", "subst", "interp", "rename", "namespace", "apply", "after", "trace"}
SCRIPT_BODIES = {"for", "foreach", "while", "if", "proc", "catch", "time", "dict"}
OBJECT_GETTERS = {"get_pins", "get_cells"}


class Unparsed(Exception):
    pass


# Liberty

def group_body(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def liberty_arcs(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    if not re.search(r'^\s*cell\s*\(\s*"?ccd"?\s*\)', text, re.M):
        raise ValueError(f"{path}: no cell ccd")
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        body = group_body(text, match.end())
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            timing_body = group_body(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"?([^";]+?)"?\s*;', timing_body)
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', timing_body)
            arcs.append((related.group(1).strip() if related else "", kind.group(1) if kind else "combinational"))
        clock = re.search(r"\bclock\s*:\s*true\s*;", body) is not None
        pins[match.group(1)] = {"arcs": arcs, "clock": clock}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def reset_arcs(path):
    pins = liberty_arcs(path)
    clock_pins = {name for name, pin in pins.items() if pin["clock"]}
    clock_pins |= {related for pin in pins.values() for related, kind in pin["arcs"]
                   if kind.startswith(("setup_", "hold_"))}
    resets = sorted(name for name in pins if name.endswith("_rst_n"))
    if not resets:
        raise ValueError(f"{path}: no *_rst_n pin")
    found = {}
    for reset in resets:
        own = reset[:-len("_rst_n")] + "_clk"
        if own not in clock_pins:
            raise ValueError(f"{path}: reset {reset} has no clock pin {own} of its own domain")
        kinds = {kind for related, kind in pins[reset]["arcs"] if related == own}
        others = sorted({(related, kind) for related, kind in pins[reset]["arcs"] if related != own})
        found[reset] = {"own": own, "kinds": kinds, "others": others}
    return sorted(clock_pins), found


# Tcl, as far as constraints use it

def split_commands(text, first_line=1):
    commands = []
    words = []
    word = ""
    in_word = False
    line = first_line
    command_line = None
    index = 0
    length = len(text)

    def close_word():
        nonlocal word, in_word
        if in_word:
            words.append(word)
        word = ""
        in_word = False

    def close_command():
        nonlocal words, command_line
        close_word()
        if words:
            commands.append((command_line, words))
        words = []
        command_line = None

    while index < length:
        char = text[index]
        if char == "\\" and index + 1 < length and text[index + 1] == "\n":
            close_word()
            index += 2
            line += 1
            continue
        if char == "\n" or char == ";":
            close_command()
            line += char == "\n"
            index += 1
            continue
        if char in " \t\r":
            close_word()
            index += 1
            continue
        if char == "#" and not words and not in_word:
            while index < length and text[index] != "\n":
                if text[index] == "\\" and index + 1 < length and text[index + 1] == "\n":
                    index += 1
                    line += 1
                index += 1
            continue
        if command_line is None:
            command_line = line
        if char == "{" and not in_word:
            end = matching(text, index, "{", "}")
            word = text[index:end + 1]
            line += word.count("\n")
            in_word = True
            index = end + 1
            continue
        if char == '"' and not in_word:
            end = index + 1
            while end < length and text[end] != '"':
                if text[end] == "[":
                    end = matching(text, end, "[", "]")
                elif text[end] == "\\":
                    end += 1
                end += 1
            if end >= length:
                raise Unparsed(f"line {line}: unclosed quote")
            word = text[index:end + 1]
            line += word.count("\n")
            in_word = True
            index = end + 1
            continue
        if char == "[":
            end = matching(text, index, "[", "]")
            word += text[index:end + 1]
            line += text[index:end + 1].count("\n")
            in_word = True
            index = end + 1
            continue
        if char == "\\" and index + 1 < length:
            word += text[index:index + 2]
            in_word = True
            index += 2
            continue
        word += char
        in_word = True
        index += 1
    close_command()
    return commands


def matching(text, start, opening, closing):
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == opening:
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise Unparsed(f"unbalanced {opening}{closing} from character {start}")


def unbrace(word):
    if len(word) >= 2 and ((word[0] == "{" and word[-1] == "}") or (word[0] == '"' and word[-1] == '"')):
        return word[1:-1]
    return word


def substitutions(word):
    found = []
    index = 0
    while index < len(word):
        if word[index] == "\\":
            index += 2
            continue
        if word[index] == "[":
            end = matching(word, index, "[", "]")
            found.append(word[index + 1:end])
            index = end + 1
            continue
        index += 1
    return found


class Constraints:
    def __init__(self, instance):
        self.instance = instance
        self.variables = {}
        self.clocks = {}
        self.commands = 0
        self.findings = []

    def fail(self, where, message):
        self.findings.append(f"{where}: {message}")

    def read_file(self, path, depth=0):
        text = Path(path).read_text()
        self.run_script(text, str(path), 1, depth, top_level=True)

    def run_script(self, text, name, first_line, depth, top_level):
        try:
            commands = split_commands(text, first_line)
        except Unparsed as error:
            self.fail(name, f"unparsed script: {error}")
            return
        for line, words in commands:
            where = f"{name}:{line}"
            try:
                self.run_command(words, name, line, where, depth, top_level)
            except Unparsed as error:
                self.fail(where, f"unparsed line: {error}: {' '.join(words)}")

    def run_command(self, words, name, line, where, depth, top_level):
        command = words[0]
        self.commands += 1
        if command.startswith("{*}") or command.startswith("$") or command.startswith("["):
            raise Unparsed("command name is substituted")
        scripts = self.script_words(words) if command in SCRIPT_BODIES else []
        arguments = [word for index, word in enumerate(words) if index not in scripts]
        self.check_instance(arguments, where)
        for word in arguments:
            if word.startswith("{"):
                continue
            for inner in substitutions(word):
                self.run_script(inner, name, line, depth, top_level=False)
        for index in scripts:
            if not words[index].startswith("{"):
                raise Unparsed(f"{command} body is not a braced script")
            self.run_script(unbrace(words[index]), name, line, depth, top_level=False)
        if command in DYNAMIC:
            raise Unparsed(f"{command} can hide a command from this check")
        if command == "source":
            self.source(words, where, depth)
        elif command == "set" and len(words) == 3:
            self.assign(words, top_level)
        elif command == "create_clock":
            self.create_clock(words, where)
        elif command == "create_generated_clock":
            self.fail(where, "generated clock: its period is not known to this check")
        elif command in REFUSED:
            self.fail(where, f"timing exception ({REFUSED[command]}): {' '.join(words)}")
        elif command == "set_case_analysis":
            self.case_analysis(words, where)

    def check_instance(self, words, where):
        text = " ".join(words)
        for inner in substitutions(text):
            text = text.replace(f"[{inner}]", " ")
        if re.search(rf"(?<![\w$]){re.escape(self.instance)}(?![\w])", text):
            self.fail(where, f"names the block instance {self.instance}: {' '.join(words)}")
            return
        if words[0] not in OBJECT_GETTERS:
            return
        if "-hierarchical" in words or "-hier" in words:
            self.fail(where, f"a hierarchical search can reach pins of {self.instance}: {' '.join(words)}")
            return
        for pattern in self.list_items(" ".join(word for word in words[1:] if not word.startswith("-"))):
            if fnmatch.fnmatchcase(self.instance, pattern.split("/")[0].replace("\\", "")):
                self.fail(where, f"pattern {pattern} can name a pin of {self.instance}")

    def source(self, words, where, depth):
        if len(words) != 2:
            raise Unparsed("source takes one file here")
        path = self.value(words[1])
        if path == HELPER:
            return
        if depth > 8 or not Path(path).is_file():
            self.fail(where, f"sourced file {path} is missing or nested too deep")
            return
        self.read_file(path, depth + 1)

    def assign(self, words, top_level):
        name = words[1]
        try:
            value = self.value(words[2])
        except Unparsed:
            value = None
        self.variables[name] = value if top_level else None

    def script_words(self, words):
        command = words[0]
        count = len(words)
        if command == "for" and count == 5:
            return [1, 3, 4]
        if command == "foreach" and count >= 4 and count % 2 == 0:
            return [count - 1]
        if command == "while" and count == 3:
            return [2]
        if command == "proc" and count == 4:
            return [3]
        if command in ("catch", "time") and count >= 2:
            return [1]
        if command == "dict":
            return [count - 1] if count > 2 and words[1] in ("for", "map", "update", "with") else []
        if command == "if":
            scripts = []
            index = 2
            while index < count:
                if words[index] == "then":
                    index += 1
                if index >= count:
                    break
                scripts.append(index)
                index += 1
                if index < count and words[index] == "elseif":
                    index += 2
                    continue
                if index < count and words[index] == "else":
                    index += 1
                if index < count:
                    scripts.append(index)
                break
            if scripts:
                return scripts
        raise Unparsed(f"{command} with {count - 1} arguments")

    def value(self, word):
        word = unbrace(word) if word.startswith("{") else word
        if word.startswith('"') and word.endswith('"'):
            word = word[1:-1]
        if "[" in word:
            raise Unparsed(f"{word} is computed")

        def lookup(match):
            name = match.group(1) or match.group(2)
            if self.variables.get(name) is None:
                raise Unparsed(f"${name} has no constant value")
            return self.variables[name]

        return re.sub(r"\$\{(\w+)\}|\$(\w+)", lookup, word)

    def number(self, word):
        text = self.value(word)
        try:
            return float(text)
        except ValueError:
            raise Unparsed(f"{word} is not a number") from None

    def list_items(self, text):
        items = []
        for part in text.split():
            part = part.strip("{}\"")
            if part:
                items.append(part)
        return items

    def objects(self, word, getter):
        if not (word.startswith("[") and word.endswith("]")):
            raise Unparsed(f"{word} is not [{getter} ...]")
        parts = split_commands(word[1:-1])
        if len(parts) != 1:
            raise Unparsed(f"{word} holds more than one command")
        words = parts[0][1]
        if words[0] != getter:
            raise Unparsed(f"{word} is not [{getter} ...]")
        names = []
        for argument in words[1:]:
            if argument.startswith("-"):
                raise Unparsed(f"{getter} {argument} is not read here")
            for name in self.list_items(self.value(argument)):
                if any(char in name for char in "*?"):
                    raise Unparsed(f"{getter} pattern {name}: name each object")
                names.append(name)
        if not names:
            raise Unparsed(f"{word} names nothing")
        return names

    def create_clock(self, words, where):
        name = None
        period = None
        sources = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "-name":
                name = self.value(words[index + 1])
                index += 2
            elif word == "-period":
                period = self.number(words[index + 1])
                index += 2
            elif word == "-waveform":
                index += 2
            elif word == "-add":
                index += 1
            elif word.startswith("-"):
                raise Unparsed(f"create_clock {word} is not read here")
            else:
                sources = self.objects(word, "get_ports")
                index += 1
        if period is None or not sources:
            raise Unparsed("create_clock without a period or ports")
        name = name or sources[0]
        if name in self.clocks:
            self.fail(where, f"clock {name} is defined twice")
        self.clocks[name] = {"period": period, "ports": sources}

    def case_analysis(self, words, where):
        if len(words) != 3:
            raise Unparsed(f"set_case_analysis with {len(words) - 1} arguments")
        try:
            ports = self.objects(words[2], "get_ports")
        except Unparsed as error:
            self.fail(where, f"case analysis on something other than named ports ({error}): {' '.join(words)}")
            return
        held = [port for port in ports if port not in CASE_PORTS]
        if held:
            self.fail(where, f"case analysis on {', '.join(held)} turns its paths off: {' '.join(words)}")


def check(sdc, library, instance):
    results = []

    def report(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    print(f"sdc check: {sdc} against {library}, block {instance}")

    # Check that each reset pin of the model reaches its own clock alone
    # An arc to another clock pin is a reset crossing inside the block, which a top could time only with an exception.
    clock_pins, resets = reset_arcs(library)
    crossing = 0
    for reset, arcs in resets.items():
        own = arcs["own"]
        missing = [kind for kind in ("setup", "hold") if not any(found.startswith(kind) for found in arcs["kinds"])]
        if missing:
            report(False, f"model: {reset} has no {' or '.join(missing)} arc to {own}, so its arcs were not read whole")
        if arcs["others"]:
            crossing += len(arcs["others"])
            clocks = sorted({related for related, kind in arcs["others"]})
            report(False, f"model: reset arc from {reset} to {', '.join(clocks)} "
                          f"({len(arcs['others'])} arcs), a crossing outside its own domain {own}")
        elif not missing:
            report(True, f"model: {reset} has setup and hold arcs to {own} alone")
    print(f"reset crossings: {crossing} arcs from a reset pin to another domain's clock pin in the model")

    # Refuse every timing exception
    constraints = Constraints(instance)
    constraints.read_file(sdc)
    for finding in constraints.findings:
        report(False, finding)
    if not constraints.findings:
        report(True, f"no timing exception: {constraints.commands} commands read, {len(constraints.clocks)} clocks")

    # Find the top's clock on each block clock pin
    # The top's clock and reset ports carry the names of the block's pins they drive.
    pin_clock = {}
    for pin in clock_pins:
        names = [name for name, clock in constraints.clocks.items() if pin in clock["ports"]]
        if len(names) != 1:
            report(False, f"block clock pin {pin}: {len(names)} clocks on port {pin}")
            continue
        pin_clock[pin] = names[0]
    print("clocks: " + ", ".join(f"{pin} {clock} {constraints.clocks[clock]['period']:g} ps" for pin, clock in pin_clock.items()))

    failed = results.count(False)
    print(f"{sdc}: {len(results) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the block's timing model of the mode")
    parser.add_argument("--instance", default="u_ccd")
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()
    status = 0
    for sdc in arguments.sdc:
        try:
            if not Path(sdc).is_file() or not Path(arguments.lib).is_file():
                raise ValueError(f"{sdc if not Path(sdc).is_file() else arguments.lib} is missing")
            passed = check(sdc, arguments.lib, arguments.instance)
        except (ValueError, OSError, Unparsed) as error:
            print(f"FAIL  input: {error}")
            passed = False
        status |= not passed
    sys.exit(status)


if __name__ == "__main__":
    main()
