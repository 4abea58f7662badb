#!/usr/bin/env python3
"""Copy of a design with prefixed module names."""
import argparse
import os
import re
import sys

WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DECLARATION = re.compile(r"\b(?:module|macromodule)\s+([A-Za-z_][A-Za-z0-9_$]*)")


def segments(text):
    """Split source text into (is_code, part) pieces, comments and strings apart."""
    pieces = []
    start = 0
    index = 0
    while index < len(text):
        if text.startswith("//", index):
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                sys.exit("rename: unterminated block comment")
            end += 2
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            end += 1
        else:
            index += 1
            continue
        if index > start:
            pieces.append((True, text[start:index]))
        pieces.append((False, text[index:end]))
        start = index = end
    if start < len(text):
        pieces.append((True, text[start:]))
    return pieces


def code_of(text):
    return "".join(part if is_code else " " for is_code, part in segments(text))


def main():
    parser = argparse.ArgumentParser(description="Copy sources with every module they declare renamed.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="OLD=NEW",
                        help="further text to replace in code, which must occur")
    parser.add_argument("--other", action="append", default=[], metavar="FILE",
                        help="a source of the design that the copy runs beside")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    # collect the declared modules
    sources = {}
    modules = set()
    for path in options.files:
        if not os.path.isfile(path):
            sys.exit(f"rename: no {path}")
        name = os.path.basename(path)
        if name in sources:
            sys.exit(f"rename: two sources named {name}")
        sources[name] = open(path).read()
        modules.update(DECLARATION.findall(code_of(sources[name])))
    if not modules:
        sys.exit("rename: no module declared")
    print(f"rename: {len(modules)} modules in {len(sources)} files get the prefix {options.prefix}", file=sys.stderr)

    # modules of the other design that this one does not declare
    foreign = set()
    for path in options.other:
        if not os.path.isfile(path):
            sys.exit(f"rename: no {path}")
        foreign.update(DECLARATION.findall(code_of(open(path).read())))
    foreign -= modules

    replacements = []
    for item in options.replace:
        old, _, new = item.partition("=")
        if not old or not new:
            sys.exit(f"rename: bad --replace {item}")
        replacements.append((old, new))
    replaced = {old: 0 for old, _ in replacements}

    def rename_word(match):
        word = match.group(0)
        return options.prefix + word if word in modules else word

    # rename in code only, so that comments and strings stay as they are
    os.makedirs(options.out, exist_ok=True)
    for name, text in sources.items():
        parts = []
        for is_code, part in segments(text):
            if is_code:
                for old, new in replacements:
                    replaced[old] += part.count(old)
                    part = part.replace(old, new)
                part = WORD.sub(rename_word, part)
            parts.append(part)
        renamed = "".join(parts)

        # A module that the copy names but does not declare would bind to
        # the other design's module of that name without any error.
        strays = sorted({word for word in WORD.findall(code_of(renamed)) if word in foreign})
        if strays:
            sys.exit(f"rename: {name} names {', '.join(strays)}, which only the other design declares")

        path = os.path.join(options.out, name)
        with open(path, "w") as out:
            out.write(renamed)
        print(path)

    for old, count in replaced.items():
        if count == 0:
            sys.exit(f"rename: {old} occurs in no source")


if __name__ == "__main__":
    main()
