#!/usr/bin/env python3
"""Modes, constraint files and macro power of a sign-off configuration, with the files that it includes."""

import sys
import tomllib


def load(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"cannot read {path}: {error}")
    included = config.pop("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        for key, value in load(name).items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            elif isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    return config


def main():
    config = load(sys.argv[1])
    question = sys.argv[2]
    modes = config.get("mode", [])
    if question == "modes":
        if not modes:
            sys.exit(f"{sys.argv[1]} lists no modes")
        print(" ".join(mode["name"] for mode in modes))
    elif question == "sdc":
        files = [mode["sdc"] for mode in modes if mode["name"] == sys.argv[3]]
        if not files:
            sys.exit(f"{sys.argv[1]} has no mode {sys.argv[3]}")
        print(" ".join(files[0]))
    elif question == "macro_mw":
        print(config["power"]["macro_mw"][sys.argv[3]])
    else:
        sys.exit(f"unknown question {question}")


if __name__ == "__main__":
    main()
