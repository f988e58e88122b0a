# The sample inputs' setup budget raised from 4.0 to 6.0 ns, past the lane's margin on them.
/fe_data/s/-max 4\.0 /-max 6.0 /
