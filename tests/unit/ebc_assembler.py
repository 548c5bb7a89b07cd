"""Assembler bench: random packets against a model of the lanes' drain stages, for 6, 7 and 8 lanes."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.environ.get('EBC_BUILD', '/var/cache/ebc/top/unit/assembler')


def run(lanes, seed):
    objects = os.path.join(BUILD, 'obj%d' % lanes)
    subprocess.run(['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '-DLANES_UNDER_TEST=%d' % lanes, '--top-module', 'ebc_assembler_tb', '-Mdir', objects,
                    '-o', 'sim', os.path.join(HERE, 'ebc_assembler_tb.sv'),
                    os.path.join(ROOT, 'rtl/top/ebc_assembler.v')], check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(objects, 'sim'), '+verilator+seed+%d' % seed], capture_output=True,
                            text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith('-')]
    print('lanes %d: %s' % (lanes, ' / '.join(lines[-3:])))
    return result.returncode == 0 and lines and lines[-1] == 'PASS'


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    os.makedirs(BUILD, exist_ok=True)
    results = [run(lanes, seed) for lanes in (6, 7, 8)]
    sys.exit(0 if all(results) else 1)


if __name__ == '__main__':
    main()
