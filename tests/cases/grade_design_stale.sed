s/"\(period\|target\)_ns": 0\.769/"\1_ns": 0.833/
