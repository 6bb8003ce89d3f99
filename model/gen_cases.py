# Floralan-CCD generated files

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccd_code as code
import ccd_schedule as schedule


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {os.path.relpath(path, code.REPO_DIR)}")


def build_code():
    # generate and check the base matrix
    shift = code.generate_base_matrix()
    problems = code.check_structure(shift)
    if problems:
        raise SystemExit("base matrix: " + "; ".join(problems))
    write_text(code.BASE_MATRIX_PATH, code.format_base_matrix(shift))

    # choose the processing order and write the ROM
    orders = schedule.search_order(shift)
    table = schedule.order_table(shift, orders)
    write_text(schedule.ROM_PATH, schedule.format_rom(table))
    if code.load_rom(schedule.ROM_PATH) != table:
        raise SystemExit("code ROM does not read back")

    # simulate the schedule over a whole decode
    result = schedule.simulate(table)
    problems = schedule.check_schedule(result)
    if problems:
        raise SystemExit("schedule: " + "; ".join(problems))
    write_text(schedule.REPORT_PATH, schedule.format_report(result))
    return shift, table


def main():
    started = time.time()
    build_code()
    print(f"done in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
