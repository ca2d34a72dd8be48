#!/usr/bin/env python3
import argparse
import re
import sys

# The frozen check names cells with dots between hierarchy levels.
BEGIN = '# BEGIN ECO EXCEPTIONS'
END = '# END ECO EXCEPTIONS'


def printed(name):
    return name.replace('/', '.')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--config', required=True)
    args = parser.parse_args()

    removed = []
    flops = []
    with open(args.report) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 3 and fields[0] == 'removed':
                removed.append(fields[1])
            elif len(fields) == 3 and fields[0] == 'added' and fields[2].startswith('sg13g2_sdf'):
                flops.append(fields[1])
    if not removed and not flops:
        sys.exit(f'frozen_except: no removed cell and no new flop in {args.report}')

    lines = [BEGIN,
             '# Written by eco/eco1/frozen_except.py from the patch report.',
             'except = [',
             '  # Gates, buffers and diodes of the old cones that drive nothing once',
             '  # the patch is in, so the patch removed them.']
    lines += [f'  "{printed(name)}",' for name in sorted(removed)]
    lines += ['  # New flops of the patch, each clocked from a leaf net of its domain\'s tree.']
    lines += [f'  "{printed(name)}",' for name in sorted(flops)]
    lines += [']', END]

    with open(args.config) as file:
        text = file.read()
    block = re.compile(re.escape(BEGIN) + r'.*?' + re.escape(END), re.S)
    if not block.search(text):
        sys.exit(f'frozen_except: {args.config} has no block between "{BEGIN}" and "{END}"')
    text = block.sub(lambda match: '\n'.join(lines), text)
    with open(args.config, 'w') as file:
        file.write(text)
    print(f'frozen_except: {len(removed)} removed cells and {len(flops)} new flops in {args.config}')


if __name__ == '__main__':
    main()
