import argparse
import hashlib
import re
import sys
from pathlib import Path

SCRIPT_WORD = re.compile(r"[\w./-]+\.(?:tcl|py|sdc|lef|lib|v|sv|json)\b")


def section_text(path, name):
    """Lines of one capitalised section of a settings file, up to the next one."""
    lines = []
    inside = False
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"#\s*([A-Z][A-Z ]+)\s*$", line)
        if heading:
            inside = heading.group(1).strip() == name
            continue
        if inside:
            lines.append(line)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", help="settings file of the level")
    parser.add_argument("--sections", nargs="*", default=[])
    parser.add_argument("--words", default="")
    args = parser.parse_args()

    lines = []

    for name in args.files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")

    # A section names its own scripts, which then count as inputs of the stage.
    for section in args.sections:
        text = section_text(args.settings, section)
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  {args.settings}:{section}")
        for word in sorted(set(SCRIPT_WORD.findall(text))):
            path = Path(word)
            if path.is_file():
                lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {word}")

    lines.append(hashlib.sha256(" ".join(args.words.split()).encode()).hexdigest() + "  words")
    content = "\n".join(lines) + "\n"

    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)


if __name__ == "__main__":
    main()
