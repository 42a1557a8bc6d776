/^ *- [^ ]* \(TAPCELL\|FILLER\|DECAP\)/!s/^\( *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)[RL] /\1SL /
