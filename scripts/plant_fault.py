"""Copy of a text file with one planted change."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("old", help="text that must occur exactly once")
    parser.add_argument("new")
    parser.add_argument("--every", action="store_true", help="change every occurrence, of which there must be one")
    args = parser.parse_args()

    text = open(args.source).read()
    count = text.count(args.old)
    if count == 0 or (count != 1 and not args.every):
        print(f"plant_fault: '{args.old}' occurs {count} times in {args.source}, where once is needed")
        return 1
    open(args.target, "w").write(text.replace(args.old, args.new))
    print(f"plant_fault: {args.target} has '{args.new}' in place of '{args.old}', {count} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
