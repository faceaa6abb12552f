#!/usr/bin/env python3
"""Compare the case analysis of a written SDC with that of its mode's constraints."""

import argparse
import re
import sys

VALUES = {"0": "0", "zero": "0", "1": "1", "one": "1",
          "rise": "rise", "rising": "rise", "fall": "fall", "falling": "fall"}
OBJECT_COMMANDS = {"get_ports": "port", "get_pins": "pin"}
CASE_WORD = re.compile(r"\b(un)?set_case_analysis\b")


class ParseError(Exception):
    pass


def split_commands(text):
    """Top-level Tcl commands as (line, text), without comments."""
    commands = []
    index = 0
    line = 1
    size = len(text)
    while index < size:
        char = text[index]
        if char in " \t\r;":
            index += 1
            continue
        if char == "\n":
            line += 1
            index += 1
            continue
        if char == "\\" and text.startswith("\n", index + 1):
            line += 1
            index += 2
            continue

        # comment to the end of its line, which a backslash continues
        if char == "#":
            while index < size and text[index] != "\n":
                if text[index] == "\\" and index + 1 < size:
                    line += text[index + 1] == "\n"
                    index += 1
                index += 1
            continue

        start_line = line
        start = index
        braces = brackets = 0
        quoted = False
        while index < size:
            char = text[index]
            if char == "\\":
                line += text.startswith("\n", index + 1)
                index += 2
                continue
            if braces == 0 and brackets == 0 and not quoted and char in "\n;":
                break
            if char == "\n":
                line += 1
            elif char == "{" and not quoted:
                braces += 1
            elif char == "}" and not quoted:
                braces -= 1
                if braces < 0:
                    raise ParseError(f"line {line}: unmatched close brace")
            elif braces == 0 and char == '"':
                quoted = not quoted
            elif braces == 0 and char == "[":
                brackets += 1
            elif braces == 0 and char == "]":
                brackets -= 1
                if brackets < 0:
                    raise ParseError(f"line {line}: unmatched close bracket")
            index += 1
        if braces or brackets or quoted:
            raise ParseError(f"line {start_line}: command does not end")
        body = re.sub(r"\\\n\s*", " ", text[start:index])
        commands.append((start_line, body))
    return commands


def split_words(command):
    """Raw words of one command, with braces, quotes and brackets kept."""
    words = []
    index = 0
    size = len(command)
    while index < size:
        if command[index].isspace():
            index += 1
            continue
        start = index
        braces = brackets = 0
        quoted = False
        while index < size:
            char = command[index]
            if char == "\\":
                index += 2
                continue
            if braces == 0 and brackets == 0 and not quoted and char.isspace():
                break
            if char == "{" and not quoted:
                braces += 1
            elif char == "}" and not quoted:
                braces -= 1
            elif braces == 0 and char == '"':
                quoted = not quoted
            elif braces == 0 and char == "[":
                brackets += 1
            elif braces == 0 and char == "]":
                brackets -= 1
            index += 1
        words.append(command[start:index])
    return words


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def literal(word):
    """Value of a word that needs no substitution."""
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    if word.startswith('"') and word.endswith('"') and len(word) > 1:
        word = word[1:-1]
    if re.search(r"(?<!\\)[\[$]", word):
        raise ParseError(f"'{word}' needs the Tcl interpreter")
    return unescape(word)


def names_of(word):
    names = []
    for name in literal(word).split():
        name = unescape(name)
        if re.search(r"[*?]", name):
            raise ParseError(f"the pattern '{name}' cannot be matched without the design")
        names.append(name)
    return names


def objects_of(word):
    """(kind, name) of each port or pin that a word names."""
    if word.startswith("[") and word.endswith("]"):
        inner = split_words(word[1:-1])
        if not inner or inner[0] not in OBJECT_COMMANDS:
            raise ParseError(f"'{word}' is not get_ports or get_pins")
        kind = OBJECT_COMMANDS[inner[0]]
        objects = []
        for argument in inner[1:]:
            if argument == "-quiet":
                continue
            if argument.startswith("-"):
                raise ParseError(f"option {argument} of {inner[0]}")
            objects += [(kind, name) for name in names_of(argument)]
        return objects
    return [("object", name) for name in names_of(word)]


def case_analysis(path):
    """Case analysis of one file: name -> (value, kind, where)."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"cannot read: {error}")
    if not text.strip():
        raise ParseError("the file is empty")
    held = {}
    for line, command in split_commands(text):
        words = split_words(command)
        where = f"{path}:{line}"
        try:
            if words[0] == "set_case_analysis":
                if len(words) != 3:
                    raise ParseError("set_case_analysis takes a value and one object list")
                value = literal(words[1]).lower()
                if value not in VALUES:
                    raise ParseError(f"'{words[1]}' is not a case analysis value")
                for kind, name in objects_of(words[2]):
                    held[name] = (VALUES[value], kind, where)
            elif words[0] == "unset_case_analysis":
                if len(words) != 2:
                    raise ParseError("unset_case_analysis takes one object list")
                for kind, name in objects_of(words[1]):
                    held.pop(name, None)
            elif CASE_WORD.search(command):
                raise ParseError("case analysis inside another command, which this check cannot follow")
        except ParseError as error:
            raise ParseError(f"line {line}: {error}")
    return held


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("written", help="SDC written by the layout")
    parser.add_argument("constraints", nargs="+", help="the mode's constraint files")
    arguments = parser.parse_args()

    try:
        written = case_analysis(arguments.written)
    except ParseError as error:
        print(f"case analysis: {arguments.written}: {error}")
        return 2
    wanted = {}
    for path in arguments.constraints:
        try:
            held = case_analysis(path)
        except ParseError as error:
            print(f"case analysis: {path}: {error}")
            return 2
        for name, entry in held.items():
            if name in wanted and wanted[name][0] != entry[0]:
                print(f"case analysis: {name} is held at {wanted[name][0]} in {wanted[name][2]} "
                      f"and at {entry[0]} in {entry[2]}")
                return 2
            wanted[name] = entry
    if not wanted:
        print(f"case analysis: no case analysis in {' '.join(arguments.constraints)}")
        return 2

    # The object kind is not compared: a port and a pin never share a name.
    differences = []
    for name in sorted(set(wanted) | set(written)):
        if name not in written:
            value, kind, where = wanted[name]
            differences.append(f"missing: {kind} {name} held at {value} ({where})")
        elif name not in wanted:
            value, kind, where = written[name]
            differences.append(f"extra: {kind} {name} held at {value} ({where})")
        elif written[name][0] != wanted[name][0]:
            differences.append(f"different: {name} held at {written[name][0]} ({written[name][2]}), "
                               f"at {wanted[name][0]} in the constraints ({wanted[name][2]})")

    constraints = ", ".join(arguments.constraints)
    if differences:
        print(f"case analysis: {arguments.written} differs from {constraints}")
        for line in differences:
            print(f"  {line}")
        return 1
    held = ", ".join(f"{name} {written[name][0]}" for name in sorted(written))
    print(f"case analysis: {arguments.written} as in {constraints} ({held})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
