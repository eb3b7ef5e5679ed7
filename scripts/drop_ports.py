#!/usr/bin/env python3

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        text = re.sub(r"(\bmodule\s+\w+\s*\([^;]*?)\b" + re.escape(port) + r"\b\s*,?", r"\1", text, count=1)
        text = re.sub(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"wire\1" + port + ";", text)
    text = re.sub(r",\s*\)\s*;", ");", text, count=1)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
