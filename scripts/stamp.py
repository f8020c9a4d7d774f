#!/usr/bin/env python3
"""Write a content stamp: the SHA-256 of the given words and files, rewritten only when it changes."""
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [--text WORDS] FILE...")
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    words = sys.argv[2:]
    while words:
        word = words.pop(0)
        if word == "--text":
            digest.update(b"text\0" + words.pop(0).encode() + b"\0")
            continue
        path = pathlib.Path(word)
        if not path.is_file():
            sys.exit(f"stamp.py: {word} is missing")
        digest.update(b"file\0" + word.encode() + b"\0" + path.read_bytes())
    line = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main()
