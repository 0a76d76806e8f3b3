#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: stamp.py KEY [FILE | =VALUE]...")
    key = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    lines = []
    for word in sys.argv[2:]:
        if word.startswith("="):
            lines.append(f"value {hashlib.sha256(word.encode()).hexdigest()}")
            continue
        path = pathlib.Path(word)
        if not path.is_file():
            raise SystemExit(f"stamp.py: {word} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()} {word}")
    text = "\n".join(lines) + "\n"
    digest.update(text.encode())
    text = f"{digest.hexdigest()}\n{text}"

    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main()
