# the outline of the release 1.1 lane, which release 1.2 keeps
export CORE_AREA = 1.080 1.080 104.976 105.030
export DIE_AREA = 0 0 106.056 106.110
