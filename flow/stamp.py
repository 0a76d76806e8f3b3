#!/usr/bin/env python3
import hashlib
import os
import pathlib
import sys
import time

USAGE = "usage: stamp.py KEY [--result RESULT]... [FILE | =VALUE]...\n       stamp.py --settle KEY..."


def guarded(key):
    return [pathlib.Path(line[len("result "):]) for line in key.read_text().splitlines() if line.startswith("result ")]


# Make reads each date once, before it runs the key rules, so a date in the future is taken back
# while the makefile is read. Such a key or result then dates from 1970 and its stage runs again.
def settle(keys):
    now = time.time()
    for key in map(pathlib.Path, keys):
        if not key.is_file():
            continue
        for path in [key] + guarded(key):
            if path.exists() and path.stat().st_mtime > now:
                os.utime(path, (0, 0))
                print(f"stamp.py: {path} was dated in the future and is remade", file=sys.stderr)


# Make runs the key rules under make -n too, where an earlier stage that would run may not have
# written its result yet. Such a key stays as it is, and the stages after it are listed.
def dry_run():
    return "n" in os.environ.get("MAKEFLAGS", "").split(" ")[0]


def main():
    words = sys.argv[1:]
    if not words:
        raise SystemExit(USAGE)
    if words[0] == "--settle":
        settle(words[1:])
        return

    key = pathlib.Path(words[0])
    results = []
    lines = []
    inputs = iter(words[1:])
    for word in inputs:
        if word == "--result":
            result = next(inputs, None)
            if result is None:
                raise SystemExit(USAGE)
            results.append(result)
            lines.append(f"result {result}")
            continue
        if word.startswith("="):
            lines.append(f"value {hashlib.sha256(word.encode()).hexdigest()}")
            continue
        path = pathlib.Path(word)
        if not path.is_file() and dry_run():
            return
        if not path.is_file():
            raise SystemExit(f"stamp.py: {word} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()} {word}")
    text = "\n".join(lines) + "\n"
    text = f"{hashlib.sha256(text.encode()).hexdigest()}\n{text}"

    if key.is_file() and key.read_text() == text:
        return

    # The key's results go before it is written, so that no date can pass them as current. A dry
    # run leaves them, since the newer key alone has the next real run remake them.
    for result in results:
        if not dry_run():
            pathlib.Path(result).unlink(missing_ok=True)
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main()
