"""Generator of the comparison tables of the timer comparison run record 3.

compare.py ROUTER_TABLE SIGNOFF_TABLE [--rank N]: reads two endpoint tables written by endpoints.tcl
and prints, for the router's worst N endpoints, both slacks and their difference, and the spread of
the difference over all endpoints that both tables hold. Exits 1 when a table holds no endpoint.
"""
import re
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            match = re.match(r'(\S+) \(\S+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', line)
            if match:
                slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        sys.exit(f'compare: no endpoint in {path}')
    return slacks


def main():
    args = sys.argv[1:]
    rank = 20
    if '--rank' in args:
        at = args.index('--rank')
        rank = int(args[at + 1])
        del args[at:at + 2]
    router, signoff = read(args[0]), read(args[1])
    common = [name for name in router if name in signoff]
    if not common:
        sys.exit('compare: the tables share no endpoint')
    gaps = [router[name] - signoff[name] for name in common]
    print(f'{len(common)} endpoints in both; router minus sign-off: min {min(gaps):+.2f} ps, '
          f'median {statistics.median(gaps):+.2f} ps, max {max(gaps):+.2f} ps')
    worst = sorted(router.items(), key=lambda item: item[1])[:rank]
    print(f'router\'s worst {rank}:')
    for name, slack in worst:
        other = signoff.get(name)
        if other is None:
            print(f'  {name:70s} {slack:9.2f} {"not in sign-off table":>9s}')
        else:
            print(f'  {name:70s} {slack:9.2f} {other:9.2f} {slack - other:+7.2f}')
    missing = [name for name, _ in worst if name not in signoff]
    largest = max(abs(router[name] - signoff[name]) for name, _ in worst if name in signoff)
    print(f'largest difference among the router\'s worst {rank}: {largest:.2f} ps; '
          f'{len(missing)} not in the sign-off table')


main()
