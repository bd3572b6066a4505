<!--
============================================================================
README.md
Inputs of the FER table's curve check
============================================================================
-->

# FER table check inputs

These chunk summaries are small inputs of model/fer/fer_table.py, which
`make model-test` runs on both folders. The figures were copied from a short
sweep of two chunks per point and then edited.

| Folder | Content | Expected result |
|---|---|---|
| below | rate 3/4 has fewer errors than rate 5/6 in every column at 24 and 30 dB | exit status 0 |
| above | as below, except that the rate-3/4 retry policy at 30 dB has 33 errors against 32 | exit status 1, naming that point |

The check was seen to fail on the above folder with the message
`rate 3/4 not below rate 5/6 at 30 dB Retry policy: rate 3/4 33 errors, rate 5/6 32`.
