# Made by scripts/power_sources.py from the final DEF; do not edit.
[power]
sources.VDD = [["TopMetal1", 50.64, 57.34], ["TopMetal1", 50.64, 157.34], ["TopMetal1", 50.64, 257.34], ["TopMetal1", 50.64, 357.34], ["TopMetal1", 50.64, 457.34], ["TopMetal1", 50.64, 557.34], ["TopMetal1", 50.64, 657.34], ["TopMetal1", 50.64, 757.34], ["TopMetal1", 50.64, 857.34], ["TopMetal1", 50.64, 957.34], ["TopMetal1", 50.64, 1057.34], ["TopMetal1", 50.64, 1157.34], ["TopMetal1", 50.64, 1257.34], ["TopMetal1", 50.64, 1357.34], ["TopMetal1", 50.64, 1457.34], ["TopMetal1", 50.64, 1557.34], ["TopMetal1", 50.64, 1657.34], ["TopMetal1", 111.12, 57.34], ["TopMetal1", 111.12, 157.34], ["TopMetal1", 111.12, 257.34], ["TopMetal1", 111.12, 357.34], ["TopMetal1", 111.12, 457.34], ["TopMetal1", 111.12, 557.34], ["TopMetal1", 111.12, 657.34], ["TopMetal1", 111.12, 757.34], ["TopMetal1", 111.12, 857.34], ["TopMetal1", 111.12, 957.34], ["TopMetal1", 111.12, 1057.34], ["TopMetal1", 111.12, 1157.34], ["TopMetal1", 111.12, 1257.34], ["TopMetal1", 111.12, 1357.34], ["TopMetal1", 111.12, 1457.34], ["TopMetal1", 111.12, 1557.34], ["TopMetal1", 111.12, 1657.34], ["TopMetal1", 171.60, 57.34], ["TopMetal1", 171.60, 157.34], ["TopMetal1", 171.60, 257.34], ["TopMetal1", 171.60, 357.34], ["TopMetal1", 171.60, 457.34], ["TopMetal1", 171.60, 557.34], ["TopMetal1", 171.60, 657.34], ["TopMetal1", 171.60, 757.34], ["TopMetal1", 171.60, 857.34], ["TopMetal1", 171.60, 957.34], ["TopMetal1", 171.60, 1057.34], ["TopMetal1", 171.60, 1157.34], ["TopMetal1", 171.60, 1257.34], ["TopMetal1", 171.60, 1357.34], ["TopMetal1", 171.60, 1457.34], ["TopMetal1", 171.60, 1557.34], ["TopMetal1", 171.60, 1657.34], ["TopMetal1", 232.08, 57.34], ["TopMetal1", 232.08, 157.34], ["TopMetal1", 232.08, 257.34], ["TopMetal1", 232.08, 357.34], ["TopMetal1", 232.08, 457.34], ["TopMetal1", 232.08, 557.34], ["TopMetal1", 232.08, 657.34], ["TopMetal1", 232.08, 757.34], ["TopMetal1", 232.08, 857.34], ["TopMetal1", 232.08, 957.34], ["TopMetal1", 232.08, 1057.34], ["TopMetal1", 232.08, 1157.34], ["TopMetal1", 232.08, 1257.34], ["TopMetal1", 232.08, 1357.34], ["TopMetal1", 232.08, 1457.34], ["TopMetal1", 232.08, 1557.34], ["TopMetal1", 232.08, 1657.34], ["TopMetal1", 292.56, 57.34], ["TopMetal1", 292.56, 157.34], ["TopMetal1", 292.56, 257.34], ["TopMetal1", 292.56, 357.34], ["TopMetal1", 292.56, 457.34], ["TopMetal1", 292.56, 557.34], ["TopMetal1", 292.56, 657.34], ["TopMetal1", 292.56, 757.34], ["TopMetal1", 292.56, 857.34], ["TopMetal1", 292.56, 957.34], ["TopMetal1", 292.56, 1057.34], ["TopMetal1", 292.56, 1157.34], ["TopMetal1", 292.56, 1257.34], ["TopMetal1", 292.56, 1357.34], ["TopMetal1", 292.56, 1457.34], ["TopMetal1", 292.56, 1557.34], ["TopMetal1", 292.56, 1657.34], ["TopMetal1", 353.04, 57.34], ["TopMetal1", 353.04, 157.34], ["TopMetal1", 353.04, 257.34], ["TopMetal1", 353.04, 357.34], ["TopMetal1", 353.04, 457.34], ["TopMetal1", 353.04, 557.34], ["TopMetal1", 353.04, 657.34], ["TopMetal1", 353.04, 757.34], ["TopMetal1", 353.04, 857.34], ["TopMetal1", 353.04, 957.34], ["TopMetal1", 353.04, 1057.34], ["TopMetal1", 353.04, 1157.34], ["TopMetal1", 353.04, 1257.34], ["TopMetal1", 353.04, 1357.34], ["TopMetal1", 353.04, 1457.34], ["TopMetal1", 353.04, 1557.34], ["TopMetal1", 353.04, 1657.34], ["TopMetal1", 413.52, 57.34], ["TopMetal1", 413.52, 157.34], ["TopMetal1", 413.52, 257.34], ["TopMetal1", 413.52, 357.34], ["TopMetal1", 413.52, 457.34], ["TopMetal1", 413.52, 557.34], ["TopMetal1", 413.52, 657.34], ["TopMetal1", 413.52, 757.34], ["TopMetal1", 413.52, 857.34], ["TopMetal1", 413.52, 957.34], ["TopMetal1", 413.52, 1057.34], ["TopMetal1", 413.52, 1157.34], ["TopMetal1", 413.52, 1257.34], ["TopMetal1", 413.52, 1357.34], ["TopMetal1", 413.52, 1457.34], ["TopMetal1", 413.52, 1557.34], ["TopMetal1", 413.52, 1657.34], ["TopMetal1", 474.00, 57.34], ["TopMetal1", 474.00, 157.34], ["TopMetal1", 474.00, 257.34], ["TopMetal1", 474.00, 357.34], ["TopMetal1", 474.00, 457.34], ["TopMetal1", 474.00, 557.34], ["TopMetal1", 474.00, 657.34], ["TopMetal1", 474.00, 757.34], ["TopMetal1", 474.00, 857.34], ["TopMetal1", 474.00, 957.34], ["TopMetal1", 474.00, 1057.34], ["TopMetal1", 474.00, 1157.34], ["TopMetal1", 474.00, 1257.34], ["TopMetal1", 474.00, 1357.34], ["TopMetal1", 474.00, 1457.34], ["TopMetal1", 474.00, 1557.34], ["TopMetal1", 474.00, 1657.34], ["TopMetal1", 534.48, 57.34], ["TopMetal1", 534.48, 157.34], ["TopMetal1", 534.48, 257.34], ["TopMetal1", 534.48, 357.34], ["TopMetal1", 534.48, 457.34], ["TopMetal1", 534.48, 557.34], ["TopMetal1", 534.48, 657.34], ["TopMetal1", 534.48, 757.34], ["TopMetal1", 534.48, 857.34], ["TopMetal1", 534.48, 957.34], ["TopMetal1", 534.48, 1057.34], ["TopMetal1", 534.48, 1157.34], ["TopMetal1", 534.48, 1257.34], ["TopMetal1", 534.48, 1357.34], ["TopMetal1", 534.48, 1457.34], ["TopMetal1", 534.48, 1557.34], ["TopMetal1", 534.48, 1657.34], ["TopMetal1", 594.96, 57.34], ["TopMetal1", 594.96, 157.34], ["TopMetal1", 594.96, 257.34], ["TopMetal1", 594.96, 357.34], ["TopMetal1", 594.96, 457.34], ["TopMetal1", 594.96, 557.34], ["TopMetal1", 594.96, 657.34], ["TopMetal1", 594.96, 757.34], ["TopMetal1", 594.96, 857.34], ["TopMetal1", 594.96, 957.34], ["TopMetal1", 594.96, 1057.34], ["TopMetal1", 594.96, 1157.34], ["TopMetal1", 594.96, 1257.34], ["TopMetal1", 594.96, 1357.34], ["TopMetal1", 594.96, 1457.34], ["TopMetal1", 594.96, 1557.34], ["TopMetal1", 594.96, 1657.34], ["TopMetal1", 655.44, 57.34], ["TopMetal1", 655.44, 157.34], ["TopMetal1", 655.44, 257.34], ["TopMetal1", 655.44, 357.34], ["TopMetal1", 655.44, 457.34], ["TopMetal1", 655.44, 557.34], ["TopMetal1", 655.44, 657.34], ["TopMetal1", 655.44, 757.34], ["TopMetal1", 655.44, 857.34], ["TopMetal1", 655.44, 957.34], ["TopMetal1", 655.44, 1057.34], ["TopMetal1", 655.44, 1157.34], ["TopMetal1", 655.44, 1257.34], ["TopMetal1", 655.44, 1357.34], ["TopMetal1", 655.44, 1457.34], ["TopMetal1", 655.44, 1557.34], ["TopMetal1", 655.44, 1657.34], ["TopMetal1", 715.92, 57.34], ["TopMetal1", 715.92, 157.34], ["TopMetal1", 715.92, 257.34], ["TopMetal1", 715.92, 357.34], ["TopMetal1", 715.92, 457.34], ["TopMetal1", 715.92, 557.34], ["TopMetal1", 715.92, 657.34], ["TopMetal1", 715.92, 757.34], ["TopMetal1", 715.92, 857.34], ["TopMetal1", 715.92, 957.34], ["TopMetal1", 715.92, 1057.34], ["TopMetal1", 715.92, 1157.34], ["TopMetal1", 715.92, 1257.34], ["TopMetal1", 715.92, 1357.34], ["TopMetal1", 715.92, 1457.34], ["TopMetal1", 715.92, 1557.34], ["TopMetal1", 715.92, 1657.34], ["TopMetal1", 776.40, 57.34], ["TopMetal1", 776.40, 157.34], ["TopMetal1", 776.40, 257.34], ["TopMetal1", 776.40, 357.34], ["TopMetal1", 776.40, 457.34], ["TopMetal1", 776.40, 557.34], ["TopMetal1", 776.40, 657.34], ["TopMetal1", 776.40, 757.34], ["TopMetal1", 776.40, 857.34], ["TopMetal1", 776.40, 957.34], ["TopMetal1", 776.40, 1057.34], ["TopMetal1", 776.40, 1157.34], ["TopMetal1", 776.40, 1257.34], ["TopMetal1", 776.40, 1357.34], ["TopMetal1", 776.40, 1457.34], ["TopMetal1", 776.40, 1557.34], ["TopMetal1", 776.40, 1657.34], ["TopMetal1", 836.88, 57.34], ["TopMetal1", 836.88, 157.34], ["TopMetal1", 836.88, 257.34], ["TopMetal1", 836.88, 357.34], ["TopMetal1", 836.88, 457.34], ["TopMetal1", 836.88, 557.34], ["TopMetal1", 836.88, 657.34], ["TopMetal1", 836.88, 757.34], ["TopMetal1", 836.88, 857.34], ["TopMetal1", 836.88, 957.34], ["TopMetal1", 836.88, 1057.34], ["TopMetal1", 836.88, 1157.34], ["TopMetal1", 836.88, 1257.34], ["TopMetal1", 836.88, 1357.34], ["TopMetal1", 836.88, 1457.34], ["TopMetal1", 836.88, 1557.34], ["TopMetal1", 836.88, 1657.34], ["TopMetal1", 897.36, 57.34], ["TopMetal1", 897.36, 157.34], ["TopMetal1", 897.36, 257.34], ["TopMetal1", 897.36, 357.34], ["TopMetal1", 897.36, 457.34], ["TopMetal1", 897.36, 557.34], ["TopMetal1", 897.36, 657.34], ["TopMetal1", 897.36, 757.34], ["TopMetal1", 897.36, 857.34], ["TopMetal1", 897.36, 957.34], ["TopMetal1", 897.36, 1057.34], ["TopMetal1", 897.36, 1157.34], ["TopMetal1", 897.36, 1257.34], ["TopMetal1", 897.36, 1357.34], ["TopMetal1", 897.36, 1457.34], ["TopMetal1", 897.36, 1557.34], ["TopMetal1", 897.36, 1657.34], ["TopMetal1", 957.84, 57.34], ["TopMetal1", 957.84, 157.34], ["TopMetal1", 957.84, 257.34], ["TopMetal1", 957.84, 357.34], ["TopMetal1", 957.84, 457.34], ["TopMetal1", 957.84, 557.34], ["TopMetal1", 957.84, 657.34], ["TopMetal1", 957.84, 757.34], ["TopMetal1", 957.84, 857.34], ["TopMetal1", 957.84, 957.34], ["TopMetal1", 957.84, 1057.34], ["TopMetal1", 957.84, 1157.34], ["TopMetal1", 957.84, 1257.34], ["TopMetal1", 957.84, 1357.34], ["TopMetal1", 957.84, 1457.34], ["TopMetal1", 957.84, 1557.34], ["TopMetal1", 957.84, 1657.34], ["TopMetal1", 1018.32, 57.34], ["TopMetal1", 1018.32, 157.34], ["TopMetal1", 1018.32, 257.34], ["TopMetal1", 1018.32, 357.34], ["TopMetal1", 1018.32, 457.34], ["TopMetal1", 1018.32, 557.34], ["TopMetal1", 1018.32, 657.34], ["TopMetal1", 1018.32, 757.34], ["TopMetal1", 1018.32, 857.34], ["TopMetal1", 1018.32, 957.34], ["TopMetal1", 1018.32, 1057.34], ["TopMetal1", 1018.32, 1157.34], ["TopMetal1", 1018.32, 1257.34], ["TopMetal1", 1018.32, 1357.34], ["TopMetal1", 1018.32, 1457.34], ["TopMetal1", 1018.32, 1557.34], ["TopMetal1", 1018.32, 1657.34], ["TopMetal1", 1078.80, 57.34], ["TopMetal1", 1078.80, 157.34], ["TopMetal1", 1078.80, 257.34], ["TopMetal1", 1078.80, 357.34], ["TopMetal1", 1078.80, 457.34], ["TopMetal1", 1078.80, 557.34], ["TopMetal1", 1078.80, 657.34], ["TopMetal1", 1078.80, 757.34], ["TopMetal1", 1078.80, 857.34], ["TopMetal1", 1078.80, 957.34], ["TopMetal1", 1078.80, 1057.34], ["TopMetal1", 1078.80, 1157.34], ["TopMetal1", 1078.80, 1257.34], ["TopMetal1", 1078.80, 1357.34], ["TopMetal1", 1078.80, 1457.34], ["TopMetal1", 1078.80, 1557.34], ["TopMetal1", 1078.80, 1657.34]]
sources.VSS = [["TopMetal1", 20.40, 107.34], ["TopMetal1", 20.40, 207.34], ["TopMetal1", 20.40, 307.34], ["TopMetal1", 20.40, 407.34], ["TopMetal1", 20.40, 507.34], ["TopMetal1", 20.40, 607.34], ["TopMetal1", 20.40, 707.34], ["TopMetal1", 20.40, 807.34], ["TopMetal1", 20.40, 907.34], ["TopMetal1", 20.40, 1007.34], ["TopMetal1", 20.40, 1107.34], ["TopMetal1", 20.40, 1207.34], ["TopMetal1", 20.40, 1307.34], ["TopMetal1", 20.40, 1407.34], ["TopMetal1", 20.40, 1507.34], ["TopMetal1", 20.40, 1607.34], ["TopMetal1", 20.40, 1707.34], ["TopMetal1", 80.88, 107.34], ["TopMetal1", 80.88, 207.34], ["TopMetal1", 80.88, 307.34], ["TopMetal1", 80.88, 407.34], ["TopMetal1", 80.88, 507.34], ["TopMetal1", 80.88, 607.34], ["TopMetal1", 80.88, 707.34], ["TopMetal1", 80.88, 807.34], ["TopMetal1", 80.88, 907.34], ["TopMetal1", 80.88, 1007.34], ["TopMetal1", 80.88, 1107.34], ["TopMetal1", 80.88, 1207.34], ["TopMetal1", 80.88, 1307.34], ["TopMetal1", 80.88, 1407.34], ["TopMetal1", 80.88, 1507.34], ["TopMetal1", 80.88, 1607.34], ["TopMetal1", 80.88, 1707.34], ["TopMetal1", 141.36, 107.34], ["TopMetal1", 141.36, 207.34], ["TopMetal1", 141.36, 307.34], ["TopMetal1", 141.36, 407.34], ["TopMetal1", 141.36, 507.34], ["TopMetal1", 141.36, 607.34], ["TopMetal1", 141.36, 707.34], ["TopMetal1", 141.36, 807.34], ["TopMetal1", 141.36, 907.34], ["TopMetal1", 141.36, 1007.34], ["TopMetal1", 141.36, 1107.34], ["TopMetal1", 141.36, 1207.34], ["TopMetal1", 141.36, 1307.34], ["TopMetal1", 141.36, 1407.34], ["TopMetal1", 141.36, 1507.34], ["TopMetal1", 141.36, 1607.34], ["TopMetal1", 141.36, 1707.34], ["TopMetal1", 201.84, 107.34], ["TopMetal1", 201.84, 207.34], ["TopMetal1", 201.84, 307.34], ["TopMetal1", 201.84, 407.34], ["TopMetal1", 201.84, 507.34], ["TopMetal1", 201.84, 607.34], ["TopMetal1", 201.84, 707.34], ["TopMetal1", 201.84, 807.34], ["TopMetal1", 201.84, 907.34], ["TopMetal1", 201.84, 1007.34], ["TopMetal1", 201.84, 1107.34], ["TopMetal1", 201.84, 1207.34], ["TopMetal1", 201.84, 1307.34], ["TopMetal1", 201.84, 1407.34], ["TopMetal1", 201.84, 1507.34], ["TopMetal1", 201.84, 1607.34], ["TopMetal1", 201.84, 1707.34], ["TopMetal1", 262.32, 107.34], ["TopMetal1", 262.32, 207.34], ["TopMetal1", 262.32, 307.34], ["TopMetal1", 262.32, 407.34], ["TopMetal1", 262.32, 507.34], ["TopMetal1", 262.32, 607.34], ["TopMetal1", 262.32, 707.34], ["TopMetal1", 262.32, 807.34], ["TopMetal1", 262.32, 907.34], ["TopMetal1", 262.32, 1007.34], ["TopMetal1", 262.32, 1107.34], ["TopMetal1", 262.32, 1207.34], ["TopMetal1", 262.32, 1307.34], ["TopMetal1", 262.32, 1407.34], ["TopMetal1", 262.32, 1507.34], ["TopMetal1", 262.32, 1607.34], ["TopMetal1", 262.32, 1707.34], ["TopMetal1", 322.80, 107.34], ["TopMetal1", 322.80, 207.34], ["TopMetal1", 322.80, 307.34], ["TopMetal1", 322.80, 407.34], ["TopMetal1", 322.80, 507.34], ["TopMetal1", 322.80, 607.34], ["TopMetal1", 322.80, 707.34], ["TopMetal1", 322.80, 807.34], ["TopMetal1", 322.80, 907.34], ["TopMetal1", 322.80, 1007.34], ["TopMetal1", 322.80, 1107.34], ["TopMetal1", 322.80, 1207.34], ["TopMetal1", 322.80, 1307.34], ["TopMetal1", 322.80, 1407.34], ["TopMetal1", 322.80, 1507.34], ["TopMetal1", 322.80, 1607.34], ["TopMetal1", 322.80, 1707.34], ["TopMetal1", 383.28, 107.34], ["TopMetal1", 383.28, 207.34], ["TopMetal1", 383.28, 307.34], ["TopMetal1", 383.28, 407.34], ["TopMetal1", 383.28, 507.34], ["TopMetal1", 383.28, 607.34], ["TopMetal1", 383.28, 707.34], ["TopMetal1", 383.28, 807.34], ["TopMetal1", 383.28, 907.34], ["TopMetal1", 383.28, 1007.34], ["TopMetal1", 383.28, 1107.34], ["TopMetal1", 383.28, 1207.34], ["TopMetal1", 383.28, 1307.34], ["TopMetal1", 383.28, 1407.34], ["TopMetal1", 383.28, 1507.34], ["TopMetal1", 383.28, 1607.34], ["TopMetal1", 383.28, 1707.34], ["TopMetal1", 443.76, 107.34], ["TopMetal1", 443.76, 207.34], ["TopMetal1", 443.76, 307.34], ["TopMetal1", 443.76, 407.34], ["TopMetal1", 443.76, 507.34], ["TopMetal1", 443.76, 607.34], ["TopMetal1", 443.76, 707.34], ["TopMetal1", 443.76, 807.34], ["TopMetal1", 443.76, 907.34], ["TopMetal1", 443.76, 1007.34], ["TopMetal1", 443.76, 1107.34], ["TopMetal1", 443.76, 1207.34], ["TopMetal1", 443.76, 1307.34], ["TopMetal1", 443.76, 1407.34], ["TopMetal1", 443.76, 1507.34], ["TopMetal1", 443.76, 1607.34], ["TopMetal1", 443.76, 1707.34], ["TopMetal1", 504.24, 107.34], ["TopMetal1", 504.24, 207.34], ["TopMetal1", 504.24, 307.34], ["TopMetal1", 504.24, 407.34], ["TopMetal1", 504.24, 507.34], ["TopMetal1", 504.24, 607.34], ["TopMetal1", 504.24, 707.34], ["TopMetal1", 504.24, 807.34], ["TopMetal1", 504.24, 907.34], ["TopMetal1", 504.24, 1007.34], ["TopMetal1", 504.24, 1107.34], ["TopMetal1", 504.24, 1207.34], ["TopMetal1", 504.24, 1307.34], ["TopMetal1", 504.24, 1407.34], ["TopMetal1", 504.24, 1507.34], ["TopMetal1", 504.24, 1607.34], ["TopMetal1", 504.24, 1707.34], ["TopMetal1", 564.72, 107.34], ["TopMetal1", 564.72, 207.34], ["TopMetal1", 564.72, 307.34], ["TopMetal1", 564.72, 407.34], ["TopMetal1", 564.72, 507.34], ["TopMetal1", 564.72, 607.34], ["TopMetal1", 564.72, 707.34], ["TopMetal1", 564.72, 807.34], ["TopMetal1", 564.72, 907.34], ["TopMetal1", 564.72, 1007.34], ["TopMetal1", 564.72, 1107.34], ["TopMetal1", 564.72, 1207.34], ["TopMetal1", 564.72, 1307.34], ["TopMetal1", 564.72, 1407.34], ["TopMetal1", 564.72, 1507.34], ["TopMetal1", 564.72, 1607.34], ["TopMetal1", 564.72, 1707.34], ["TopMetal1", 625.20, 107.34], ["TopMetal1", 625.20, 207.34], ["TopMetal1", 625.20, 307.34], ["TopMetal1", 625.20, 407.34], ["TopMetal1", 625.20, 507.34], ["TopMetal1", 625.20, 607.34], ["TopMetal1", 625.20, 707.34], ["TopMetal1", 625.20, 807.34], ["TopMetal1", 625.20, 907.34], ["TopMetal1", 625.20, 1007.34], ["TopMetal1", 625.20, 1107.34], ["TopMetal1", 625.20, 1207.34], ["TopMetal1", 625.20, 1307.34], ["TopMetal1", 625.20, 1407.34], ["TopMetal1", 625.20, 1507.34], ["TopMetal1", 625.20, 1607.34], ["TopMetal1", 625.20, 1707.34], ["TopMetal1", 685.68, 107.34], ["TopMetal1", 685.68, 207.34], ["TopMetal1", 685.68, 307.34], ["TopMetal1", 685.68, 407.34], ["TopMetal1", 685.68, 507.34], ["TopMetal1", 685.68, 607.34], ["TopMetal1", 685.68, 707.34], ["TopMetal1", 685.68, 807.34], ["TopMetal1", 685.68, 907.34], ["TopMetal1", 685.68, 1007.34], ["TopMetal1", 685.68, 1107.34], ["TopMetal1", 685.68, 1207.34], ["TopMetal1", 685.68, 1307.34], ["TopMetal1", 685.68, 1407.34], ["TopMetal1", 685.68, 1507.34], ["TopMetal1", 685.68, 1607.34], ["TopMetal1", 685.68, 1707.34], ["TopMetal1", 746.16, 107.34], ["TopMetal1", 746.16, 207.34], ["TopMetal1", 746.16, 307.34], ["TopMetal1", 746.16, 407.34], ["TopMetal1", 746.16, 507.34], ["TopMetal1", 746.16, 607.34], ["TopMetal1", 746.16, 707.34], ["TopMetal1", 746.16, 807.34], ["TopMetal1", 746.16, 907.34], ["TopMetal1", 746.16, 1007.34], ["TopMetal1", 746.16, 1107.34], ["TopMetal1", 746.16, 1207.34], ["TopMetal1", 746.16, 1307.34], ["TopMetal1", 746.16, 1407.34], ["TopMetal1", 746.16, 1507.34], ["TopMetal1", 746.16, 1607.34], ["TopMetal1", 746.16, 1707.34], ["TopMetal1", 806.64, 107.34], ["TopMetal1", 806.64, 207.34], ["TopMetal1", 806.64, 307.34], ["TopMetal1", 806.64, 407.34], ["TopMetal1", 806.64, 507.34], ["TopMetal1", 806.64, 607.34], ["TopMetal1", 806.64, 707.34], ["TopMetal1", 806.64, 807.34], ["TopMetal1", 806.64, 907.34], ["TopMetal1", 806.64, 1007.34], ["TopMetal1", 806.64, 1107.34], ["TopMetal1", 806.64, 1207.34], ["TopMetal1", 806.64, 1307.34], ["TopMetal1", 806.64, 1407.34], ["TopMetal1", 806.64, 1507.34], ["TopMetal1", 806.64, 1607.34], ["TopMetal1", 806.64, 1707.34], ["TopMetal1", 867.12, 106.93], ["TopMetal1", 867.12, 206.93], ["TopMetal1", 867.12, 306.93], ["TopMetal1", 867.12, 406.93], ["TopMetal1", 867.12, 506.93], ["TopMetal1", 867.12, 606.93], ["TopMetal1", 867.12, 706.93], ["TopMetal1", 867.12, 806.93], ["TopMetal1", 867.12, 906.93], ["TopMetal1", 867.12, 1006.93], ["TopMetal1", 867.12, 1106.93], ["TopMetal1", 867.12, 1206.93], ["TopMetal1", 867.12, 1306.93], ["TopMetal1", 867.12, 1406.93], ["TopMetal1", 867.12, 1506.93], ["TopMetal1", 867.12, 1606.93], ["TopMetal1", 867.12, 1706.93], ["TopMetal1", 927.60, 106.93], ["TopMetal1", 927.60, 206.93], ["TopMetal1", 927.60, 306.93], ["TopMetal1", 927.60, 406.93], ["TopMetal1", 927.60, 506.93], ["TopMetal1", 927.60, 606.93], ["TopMetal1", 927.60, 706.93], ["TopMetal1", 927.60, 806.93], ["TopMetal1", 927.60, 906.93], ["TopMetal1", 927.60, 1006.93], ["TopMetal1", 927.60, 1106.93], ["TopMetal1", 927.60, 1206.93], ["TopMetal1", 927.60, 1306.93], ["TopMetal1", 927.60, 1406.93], ["TopMetal1", 927.60, 1506.93], ["TopMetal1", 927.60, 1606.93], ["TopMetal1", 927.60, 1706.93], ["TopMetal1", 988.08, 106.93], ["TopMetal1", 988.08, 206.93], ["TopMetal1", 988.08, 306.93], ["TopMetal1", 988.08, 406.93], ["TopMetal1", 988.08, 506.93], ["TopMetal1", 988.08, 606.93], ["TopMetal1", 988.08, 706.93], ["TopMetal1", 988.08, 806.93], ["TopMetal1", 988.08, 906.93], ["TopMetal1", 988.08, 1006.93], ["TopMetal1", 988.08, 1106.93], ["TopMetal1", 988.08, 1206.93], ["TopMetal1", 988.08, 1306.93], ["TopMetal1", 988.08, 1406.93], ["TopMetal1", 988.08, 1506.93], ["TopMetal1", 988.08, 1606.93], ["TopMetal1", 988.08, 1706.93], ["TopMetal1", 1048.56, 106.93], ["TopMetal1", 1048.56, 206.93], ["TopMetal1", 1048.56, 306.93], ["TopMetal1", 1048.56, 406.93], ["TopMetal1", 1048.56, 506.93], ["TopMetal1", 1048.56, 606.93], ["TopMetal1", 1048.56, 706.93], ["TopMetal1", 1048.56, 806.93], ["TopMetal1", 1048.56, 906.93], ["TopMetal1", 1048.56, 1006.93], ["TopMetal1", 1048.56, 1106.93], ["TopMetal1", 1048.56, 1206.93], ["TopMetal1", 1048.56, 1306.93], ["TopMetal1", 1048.56, 1406.93], ["TopMetal1", 1048.56, 1506.93], ["TopMetal1", 1048.56, 1606.93], ["TopMetal1", 1048.56, 1706.93]]
