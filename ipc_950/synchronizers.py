import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    stages = re.findall(r"^\s*(\w+)\s+\\?(\S*\.stage[12]\S*)\s*\(", open(args.netlist).read(), re.M)
    if not stages:
        print(f"CHECK synchronizers FAIL no synchronizer stage found in {args.netlist}")
        return 1
    slow = [(master, name) for master, name in stages if not master.endswith("_ASAP7_75t_L")]
    for master, name in slow:
        print(f"  {name} is {master}, not LVT")
    if slow:
        print(f"CHECK synchronizers FAIL {len(slow)} of {len(stages)} stages are not LVT")
        return 1
    print(f"CHECK synchronizers PASS {len(stages)} of {len(stages)} stages are LVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
