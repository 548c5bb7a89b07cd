"""Budget crossing bench: order, the hold of four budgets and budget_ready around resets of either domain."""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.environ.get('EBC_BUILD', '/var/cache/ebc/top/unit/budget_cdc')


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    os.makedirs(BUILD, exist_ok=True)
    objects = os.path.join(BUILD, 'obj')
    sources = [os.path.join(HERE, 'ebc_budget_cdc_tb.sv'), os.path.join(ROOT, 'rtl/top/ebc_budget_cdc.v'),
               os.path.join(ROOT, 'rtl/common/ebc_sync.v'), os.path.join(ROOT, 'rtl/common/ebc_reset_sync.v'),
               os.path.join(ROOT, 'sim/macros/INVx1_ASAP7_75t_R.v'),
               os.path.join(ROOT, 'sim/macros/AO22x1_ASAP7_75t_R.v')]
    subprocess.run(['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '--top-module', 'ebc_budget_cdc_tb', '-Mdir', objects, '-o', 'sim'] + sources, check=True,
                   stdout=subprocess.DEVNULL)
    result = subprocess.run([os.path.join(objects, 'sim'), '+verilator+seed+%d' % seed], capture_output=True,
                            text=True)
    lines = [line for line in result.stdout.splitlines() if not line.startswith('-')]
    print('\n'.join(lines[-12:]))
    sys.exit(0 if result.returncode == 0 and lines and lines[-1] == 'PASS' else 1)


if __name__ == '__main__':
    main()
