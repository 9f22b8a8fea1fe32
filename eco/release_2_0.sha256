# sha256 of release 2.0's layouts (7c55fa5), written by 'sha256sum' in the build folder of its clean-checkout make signoff
4a4167bd1952e3f8ae8e74f0d0b6f93b6ed740dd034f42109b2421503a1d7835  pcr_slice/final.def
de3eaf3bedf5a216c9f8fb6fa333e8646fa5ece65448c450e99e68d0c0e3676f  pcr_slice/final.gds
d2049ee0e07e62b1f72d0959e063ffa5fc60b4e06fc705be65c29279c3da0770  pcr_slice/final.v
4b88eef7ec5cf2bf835074f0349c6dda1ebbbfc0e8957fdc0eef1ece110c0568  pcr_top/final.def
e3ff6fd1e440a0b20dbfb59c94092823ea8f2e8b2c37cff9001af782584e743b  pcr_top/final.gds
09295aff37d1743166bd2e865c1f812dbf8103a344bd6c5047b53b9e93acda60  pcr_top/final.v
