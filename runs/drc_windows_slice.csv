# written by scripts/drc_coverage.py --write: windows checked by sampled DRC runs
left,bottom,right,top,run
0.8,0.1,10.1,7.0,r66
0.8,71.1,9.2,77.2,s9
7.7,1.1,20.5,7.6,r66
9.1,29.4,20.0,40.0,r66
9.1,69.4,20.0,78.7,s21
19.0,2.2,29.8,12.9,s27
19.7,29.5,28.1,40.3,s26
19.7,103.5,28.1,109.2,s22
20.5,0.8,31.3,7.3,r66
28.6,0.5,39.5,10.6,r66
29.5,9.2,40.6,19.4,s15
33.9,29.4,39.5,40.5,s21
33.9,89.3,38.9,100.4,s15
34.9,39.3,40.1,50.6,r66
34.9,49.3,40.0,60.6,s23
34.9,59.5,40.3,70.6,s22
34.9,69.3,40.0,80.6,s9
34.9,79.3,40.0,90.6,s2
35.0,19.2,40.2,27.5,r66
37.6,9.2,45.3,19.4,r66
38.3,0.5,49.2,10.6,s2
38.3,59.4,48.0,70.5,s27
38.3,79.4,47.0,90.5,s9
38.4,49.3,49.1,60.5,s9
38.6,69.4,47.0,80.5,s21
38.7,19.2,47.2,30.5,s25
39.2,39.4,49.8,46.2,s15
40.2,29.4,49.8,40.2,r66
47.8,53.2,59.7,59.9,s23
48.0,0.5,59.0,10.6,s21
48.0,19.4,58.8,30.6,s22
48.1,69.3,53.3,80.5,s23
48.7,39.1,60.0,48.6,s15
49.4,59.4,57.8,70.5,s21
49.5,9.2,57.9,14.3,s9
52.8,29.4,59.9,35.1,s2
57.6,9.2,69.2,18.9,s2
57.7,39.1,69.1,45.9,s9
57.8,0.5,68.7,10.6,r66
57.9,29.5,68.7,40.5,s2
58.1,51.3,69.1,60.8,s21
58.9,24.0,69.1,30.5,r66
60.2,60.3,68.6,66.4,s29
66.7,12.2,78.7,18.9,s21
67.5,0.5,78.4,10.5,r66
67.5,29.4,78.4,40.5,r66
67.5,39.4,78.4,50.5,r66
67.7,49.4,78.2,60.5,r66
68.2,59.5,78.2,67.9,s2
68.3,103.5,76.7,109.2,s29
68.6,23.2,78.7,30.2,s22
72.2,64.7,78.4,72.4,r66
76.3,0.5,89.4,8.1,r66
76.6,23.8,88.5,29.7,r66
77.2,29.4,88.2,40.5,s2
77.2,39.4,88.2,50.5,s23
77.3,49.3,87.8,60.6,r66
77.3,59.5,88.2,70.4,r66
77.5,9.4,88.1,20.3,s21
79.1,70.1,88.2,80.5,s9
80.7,79.3,88.2,90.5,s24
80.7,99.3,88.1,109.1,s22
87.0,0.5,97.9,10.6,r66
87.0,39.4,97.8,50.5,s9
87.0,49.4,97.8,60.5,s22
87.0,59.5,97.9,70.5,r66
87.0,79.3,94.4,90.5,s15
87.0,91.8,97.0,98.8,s21
87.1,70.1,97.7,80.5,s2
87.2,19.4,97.9,30.6,r66
87.2,29.4,97.9,40.4,r66
88.9,9.5,99.1,19.4,r66
96.7,0.6,107.6,10.6,s2
96.7,19.5,107.6,30.6,r66
96.7,29.4,107.6,40.5,s15
96.7,49.3,107.5,60.6,s9
96.7,59.5,107.3,67.3,s2
96.7,71.0,106.4,80.5,s29
96.8,9.4,107.6,20.3,s2
96.8,39.4,107.6,50.5,r66
106.4,0.5,117.4,10.6,s9
106.5,9.4,117.2,20.5,s9
106.5,19.5,117.3,30.6,r66
106.5,29.4,117.3,40.5,s2
106.5,39.4,117.3,50.5,s9
106.7,49.3,117.3,60.6,r66
106.8,60.3,117.2,66.4,r66
115.2,19.2,126.4,29.4,s9
115.7,29.2,126.1,40.0,s2
116.1,0.6,127.1,10.6,r66
116.2,9.4,126.4,20.6,s2
116.2,49.5,125.3,60.6,r66
116.3,39.4,126.8,50.5,r66
116.9,60.3,127.1,67.2,s26
125.3,63.7,137.3,68.9,s28
125.4,39.1,134.7,49.7,r66
125.8,29.2,134.7,40.8,s2
125.9,0.5,136.8,10.6,r66
125.9,19.6,136.8,30.5,r66
126.0,9.4,136.8,20.5,s15
127.7,89.4,136.3,99.6,s21
134.8,59.7,140.1,68.9,s9
134.9,9.2,144.3,17.3,r66
135.1,19.3,140.2,30.6,s9
135.1,29.3,140.2,40.6,r66
135.1,39.3,140.2,50.6,r66
135.2,69.3,140.2,80.6,s9
135.6,0.5,146.6,10.5,s2
145.3,0.5,156.3,10.5,s2
145.4,3.6,156.0,12.8,s15
146.6,39.5,155.0,50.3,s15
146.6,59.5,155.0,70.5,s2
146.6,69.3,155.0,80.5,s23
154.4,0.5,165.1,7.8,r66
164.0,0.8,174.5,8.4,s2
