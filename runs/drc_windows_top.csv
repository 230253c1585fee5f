# written by scripts/drc_coverage.py --write: windows checked by sampled DRC runs
left,bottom,right,top,run
0.1,113.3,10.3,120.4,r91
0.1,249.3,10.3,256.4,r91
2.2,119.3,10.5,130.4,r92
2.2,129.3,10.5,140.5,r91
2.2,229.2,10.5,240.3,r91
2.2,239.2,10.5,250.4,r92
2.3,140.4,11.2,147.7,r91
2.3,149.3,10.5,160.5,r92
2.3,169.3,10.5,180.4,r92
2.3,221.9,11.4,229.2,r91
2.9,29.4,8.8,38.4,r91
2.9,41.8,8.8,49.2,r92
2.9,59.4,8.8,70.5,r92
2.9,261.2,9.2,267.2,r91
2.9,272.0,8.8,278.0,r94
2.9,320.6,8.8,327.6,r92
2.9,351.8,8.8,359.0,r92
4.8,189.3,10.5,200.3,r95
4.8,209.2,10.5,220.3,r95
10.2,149.3,16.4,160.4,r91
10.2,169.3,15.9,180.4,r94
10.2,189.3,15.9,200.4,r95
10.9,43.1,18.1,49.1,r92
10.9,53.9,18.1,59.9,r95
10.9,59.3,18.1,69.8,r92
10.9,80.9,18.1,86.9,r95
10.9,139.3,18.1,149.8,r91
10.9,219.3,18.1,229.8,r91
10.9,239.2,18.1,249.0,r91
10.9,261.2,18.1,267.2,r91
10.9,299.2,18.1,309.8,r92
10.9,309.8,18.1,315.8,r92
10.9,342.2,18.1,348.2,r91
10.9,359.4,18.1,367.4,r94
11.2,119.6,21.4,126.1,r91
13.4,112.4,21.6,120.7,r91
15.7,249.2,21.6,257.3,r94
18.8,120.2,25.7,128.5,r91
19.2,182.4,27.5,188.8,r92
19.3,2.1,30.2,10.6,r95
21.0,169.3,26.7,180.4,r91
21.0,209.2,26.7,220.3,r95
22.9,10.7,30.1,16.7,r91
22.9,21.5,30.1,27.5,r95
22.9,109.8,30.1,120.5,r94
22.9,129.3,30.1,140.2,r92
22.9,219.3,30.1,229.8,r92
22.9,229.3,30.1,239.4,r92
22.9,239.2,30.1,249.0,r91
22.9,353.0,30.1,359.0,r95
29.1,91.7,36.1,97.7,r94
29.1,102.5,36.1,108.5,r92
29.1,109.8,36.1,120.5,r91
29.1,129.3,36.1,140.2,r95
29.1,139.3,36.1,149.8,r92
29.1,219.3,36.1,229.8,r94
29.1,229.3,36.1,239.4,r92
29.1,239.2,36.1,249.0,r92
29.1,250.6,36.1,260.4,r95
29.1,272.0,36.1,278.0,r91
29.1,320.6,36.1,326.6,r94
29.1,331.4,36.1,337.4,r92
31.6,119.6,41.1,126.1,r91
31.7,181.8,38.8,190.4,r91
31.8,150.6,39.6,157.7,r94
31.8,199.2,37.5,210.3,r91
31.8,209.2,37.5,220.3,r94
38.1,109.2,50.9,114.3,r91
38.1,255.4,50.9,260.5,r92
40.9,91.7,48.1,97.7,r91
40.9,119.4,48.1,130.5,r91
40.9,129.3,48.1,140.2,r92
40.9,139.3,48.1,149.8,r92
40.9,149.3,48.1,159.4,r91
40.9,180.2,48.1,190.4,r91
40.9,219.3,48.1,229.8,r91
40.9,229.3,48.1,239.4,r91
40.9,239.2,48.1,249.0,r91
40.9,272.0,48.1,278.0,r91
40.9,309.8,48.1,315.8,r94
40.9,320.6,48.1,326.6,r91
40.9,353.0,48.1,359.0,r91
47.8,109.2,61.1,114.3,r94
52.9,59.3,59.8,69.8,r92
52.9,70.1,59.8,76.1,r95
52.9,119.4,59.8,130.5,r91
52.9,129.3,59.8,140.2,r95
52.9,229.3,59.8,239.4,r91
52.9,282.8,59.8,288.8,r92
52.9,331.4,59.8,337.4,r92
53.4,159.3,59.1,170.4,r95
53.4,209.2,59.3,220.3,r92
57.1,109.2,70.9,114.3,r92
57.1,255.4,70.9,260.5,r95
58.8,2.7,69.7,9.8,r94
58.8,163.3,69.0,169.6,r95
58.9,10.7,66.1,16.7,r95
58.9,70.1,66.1,76.1,r92
58.9,119.4,66.1,130.5,r91
58.9,129.3,66.1,140.2,r92
58.9,139.3,66.1,149.8,r91
58.9,219.3,66.1,229.8,r91
58.9,229.3,66.1,239.4,r91
58.9,239.2,66.1,249.0,r92
58.9,282.8,66.1,288.8,r94
58.9,299.2,66.1,309.8,r91
58.9,309.8,66.1,315.8,r92
58.9,359.4,66.1,367.4,r95
67.4,109.2,80.8,114.3,r91
67.4,255.4,80.8,260.5,r95
70.8,180.6,78.3,186.3,r95
70.9,10.7,78.1,16.7,r94
70.9,91.7,78.1,97.7,r92
70.9,119.4,78.1,130.5,r91
70.9,129.3,78.1,140.2,r91
70.9,139.3,78.1,149.8,r91
70.9,149.9,79.6,157.7,r92
70.9,219.3,78.1,229.8,r91
70.9,239.2,78.1,249.0,r92
70.9,261.2,78.1,267.2,r95
70.9,282.8,78.1,288.8,r95
79.6,221.8,86.1,230.4,r95
82.9,10.7,89.4,16.7,r91
82.9,21.5,89.4,27.5,r94
82.9,70.1,89.4,76.1,r91
82.9,109.8,89.4,120.5,r92
82.9,119.4,89.4,130.5,r91
82.9,129.3,89.4,140.2,r92
82.9,139.3,89.4,149.8,r95
82.9,189.8,89.4,200.4,r94
82.9,229.3,89.4,239.4,r91
82.9,239.2,89.4,249.0,r91
82.9,250.6,89.4,260.4,r94
88.6,113.3,99.2,120.5,r91
88.9,10.7,96.1,16.7,r91
88.9,21.5,96.1,27.5,r95
88.9,32.3,96.1,38.3,r92
88.9,70.1,96.1,76.1,r91
88.9,119.4,96.1,130.5,r91
88.9,129.3,96.1,140.2,r92
88.9,139.3,96.1,149.8,r92
88.9,180.2,96.1,190.4,r92
88.9,239.2,96.1,249.0,r94
88.9,250.6,96.1,260.4,r91
88.9,261.2,96.1,267.2,r92
88.9,272.0,96.1,278.0,r94
89.9,189.2,96.9,197.3,r95
91.2,169.3,96.9,180.4,r95
91.2,199.2,96.9,210.3,r94
97.8,109.2,110.4,114.3,r91
98.2,180.7,108.0,186.3,r91
100.9,43.1,108.1,49.1,r92
100.9,119.4,108.1,130.5,r92
100.9,129.3,108.1,140.2,r92
100.9,229.3,108.1,239.4,r91
100.9,239.2,108.1,249.0,r92
100.9,282.8,108.1,288.8,r91
101.6,219.2,107.7,230.4,r95
102.0,199.2,108.8,210.3,r94
107.4,109.2,120.3,114.3,r94
107.4,255.4,120.3,260.5,r95
108.0,43.1,119.1,49.1,r92
108.0,53.9,119.1,59.9,r92
108.0,80.9,119.1,86.9,r95
108.0,224.3,119.1,230.1,r91
108.0,320.6,119.1,326.6,r94
108.1,59.4,117.7,69.7,r95
108.1,119.4,117.7,130.5,r91
108.1,129.3,117.7,140.1,r94
108.1,229.2,117.7,239.3,r95
108.1,239.3,117.7,248.9,r91
108.4,9.9,116.8,16.8,r91
108.4,342.2,116.8,348.2,r94
111.1,2.1,118.5,10.4,r94
111.2,169.3,118.5,180.4,r91
112.6,209.2,118.5,220.3,r94
116.7,109.2,127.8,114.3,r91
116.7,255.4,127.8,260.5,r91
118.2,2.1,127.6,10.4,r92
118.9,32.3,126.1,38.3,r91
118.9,53.9,126.1,59.9,r91
118.9,119.4,126.1,130.5,r91
118.9,129.3,126.1,140.2,r91
118.9,180.2,126.1,190.4,r91
118.9,199.4,126.1,210.4,r91
118.9,209.3,126.1,220.2,r92
118.9,219.3,126.1,229.8,r91
118.9,229.3,126.1,239.4,r92
118.9,239.2,126.1,249.0,r91
118.9,272.0,126.1,278.0,r91
118.9,282.8,126.1,288.8,r92
118.9,353.0,126.1,359.0,r91
130.9,21.5,138.1,27.5,r91
130.9,109.8,138.1,120.5,r91
130.9,119.4,138.1,130.5,r91
130.9,129.3,138.1,140.2,r91
130.9,139.3,138.1,149.8,r94
130.9,159.3,138.1,169.0,r91
130.9,170.6,138.1,180.4,r94
130.9,180.2,138.1,190.4,r92
130.9,189.8,138.1,200.4,r95
130.9,199.4,138.1,210.4,r94
130.9,209.3,138.1,220.2,r92
130.9,219.3,138.1,229.8,r92
130.9,229.3,138.1,239.4,r91
130.9,239.2,138.1,249.0,r91
130.9,250.6,138.1,260.4,r91
130.9,261.2,138.1,267.2,r92
130.9,331.4,138.1,337.4,r95
130.9,342.2,138.1,348.2,r91
137.1,109.2,148.5,114.3,r91
137.1,255.4,148.5,260.5,r91
137.6,119.4,144.1,130.5,r91
137.6,129.3,144.1,140.2,r91
137.6,139.3,144.1,149.8,r91
137.6,149.3,144.1,159.4,r92
137.6,159.3,144.1,169.0,r95
137.6,180.2,144.1,190.4,r91
137.6,189.8,144.1,200.4,r94
137.6,199.4,144.1,210.4,r92
137.6,209.3,144.1,220.2,r95
137.6,229.3,144.1,239.4,r95
137.6,239.2,144.1,249.0,r91
137.6,293.6,144.1,299.6,r94
137.6,299.2,144.1,309.8,r91
137.6,331.4,144.1,337.4,r91
137.6,359.4,144.1,367.4,r94
147.5,109.2,159.9,114.3,r92
147.5,255.4,159.9,260.5,r94
148.9,21.5,156.1,27.5,r91
148.9,43.1,156.1,49.1,r94
148.9,53.9,156.1,59.9,r95
148.9,91.7,156.1,97.7,r94
148.9,119.4,156.1,130.5,r91
148.9,129.3,156.1,140.2,r91
148.9,139.3,156.1,149.8,r91
148.9,149.3,156.1,159.4,r94
148.9,180.2,156.1,190.4,r91
148.9,189.8,156.1,200.4,r91
148.9,219.3,156.1,229.8,r94
148.9,229.3,156.1,239.4,r91
148.9,239.2,156.1,249.0,r91
148.9,261.2,156.1,267.2,r91
160.9,109.8,168.1,120.5,r91
160.9,119.4,168.1,130.5,r91
160.9,201.1,168.4,206.3,r92
160.9,229.3,168.1,239.4,r94
160.9,239.2,168.1,249.0,r91
160.9,250.6,168.1,260.4,r91
160.9,299.2,168.1,309.8,r91
160.9,320.6,168.1,326.6,r92
160.9,331.4,168.1,337.4,r91
160.9,353.0,168.1,359.0,r94
167.2,70.1,174.1,76.1,r91
167.2,109.8,174.1,120.5,r91
167.2,119.4,174.1,130.5,r91
167.2,129.3,174.1,140.2,r91
167.2,149.3,174.1,159.4,r92
167.2,189.8,174.1,200.4,r94
167.2,199.4,174.1,210.4,r92
167.2,209.3,174.1,220.2,r92
167.2,219.3,174.1,229.8,r95
167.2,229.3,174.1,239.4,r91
167.2,239.2,174.1,249.0,r91
167.2,250.6,174.1,260.4,r91
167.2,282.8,174.1,288.8,r92
167.2,309.8,174.1,315.8,r91
167.2,331.4,174.1,337.4,r95
167.2,342.2,174.1,348.2,r95
167.2,353.0,174.1,359.0,r94
176.4,249.2,188.9,254.3,r91
176.8,115.3,189.4,120.7,r91
177.5,139.3,184.2,150.4,r92
177.5,210.2,184.8,218.3,r92
177.6,2.1,183.3,10.5,r92
178.9,41.8,186.1,49.1,r95
178.9,119.4,186.1,130.5,r91
178.9,129.3,186.1,140.2,r92
178.9,170.6,186.1,180.4,r91
178.9,180.2,186.1,190.4,r91
178.9,229.3,186.1,239.4,r92
178.9,239.2,186.1,249.0,r91
185.8,115.3,198.9,120.7,r91
185.9,249.2,198.9,254.3,r91
187.0,153.4,194.1,160.0,r95
190.9,32.3,198.0,38.3,r91
190.9,80.9,198.0,86.9,r95
190.9,119.4,198.0,130.5,r91
190.9,129.3,198.0,140.2,r91
190.9,159.3,198.0,169.0,r95
190.9,180.2,198.0,190.4,r91
190.9,189.8,198.0,200.4,r92
190.9,219.3,198.0,229.8,r94
190.9,229.3,198.0,239.4,r94
190.9,239.2,198.0,249.0,r91
190.9,293.6,198.0,299.6,r95
196.9,53.9,204.1,59.9,r91
196.9,109.8,204.1,120.5,r91
196.9,119.4,204.1,130.5,r91
196.9,129.3,204.1,140.2,r92
196.9,189.8,204.1,200.4,r91
196.9,209.3,204.1,220.2,r94
196.9,219.3,204.1,229.8,r91
196.9,229.3,204.1,239.4,r91
196.9,239.2,204.1,249.0,r91
196.9,250.6,204.1,260.4,r91
196.9,272.0,204.1,278.0,r91
196.9,293.6,204.1,299.6,r91
197.3,174.4,207.9,179.4,r91
208.9,21.5,216.1,27.5,r95
208.9,70.1,216.1,76.1,r91
208.9,109.8,216.1,120.5,r91
208.9,119.4,216.1,130.5,r91
208.9,129.3,216.1,140.2,r95
208.9,159.3,216.1,169.0,r94
208.9,180.2,216.1,190.4,r91
208.9,229.3,216.1,239.4,r91
208.9,239.2,216.1,249.0,r91
208.9,250.6,216.1,260.4,r91
220.9,21.5,227.7,27.5,r91
220.9,80.9,227.7,86.9,r91
220.9,102.5,227.7,108.5,r91
220.9,109.8,227.7,120.5,r91
220.9,119.4,227.7,130.5,r91
220.9,139.3,227.7,149.8,r91
220.9,159.3,227.7,169.0,r91
220.9,189.8,227.7,200.4,r92
220.9,209.3,227.7,220.2,r92
220.9,219.3,227.7,229.8,r92
220.9,229.3,227.7,239.4,r92
220.9,239.2,227.7,249.0,r91
220.9,250.6,227.7,260.4,r91
220.9,282.8,227.7,288.8,r94
220.9,320.6,227.7,326.6,r94
225.2,109.2,239.1,114.3,r91
226.9,10.7,234.1,16.7,r95
226.9,32.3,234.1,38.3,r95
226.9,53.9,234.1,59.9,r94
226.9,59.3,234.1,69.8,r94
226.9,80.9,234.1,86.9,r95
226.9,119.4,234.1,130.5,r91
226.9,129.3,234.1,140.2,r95
226.9,139.3,234.1,149.8,r91
226.9,159.3,234.1,169.0,r91
226.9,170.6,234.1,180.4,r91
226.9,180.2,234.1,190.4,r91
226.9,189.8,234.1,200.4,r94
226.9,199.4,234.1,210.4,r91
226.9,209.3,234.1,220.2,r91
226.9,219.3,234.1,229.8,r94
226.9,229.3,234.1,239.4,r95
226.9,239.2,234.1,249.0,r91
226.9,250.6,234.1,260.4,r91
226.9,282.8,234.1,288.8,r94
226.9,309.8,234.1,315.8,r94
235.2,109.2,248.9,114.3,r91
235.2,255.4,248.9,260.5,r94
237.4,129.4,247.4,135.5,r91
238.9,102.5,246.1,108.5,r92
238.9,119.4,246.1,130.5,r91
238.9,149.3,246.1,159.4,r91
238.9,159.3,246.1,169.0,r91
238.9,170.6,246.1,180.4,r91
238.9,180.2,246.1,190.4,r91
238.9,189.8,246.1,200.4,r91
238.9,199.4,246.1,210.4,r91
238.9,209.3,246.1,220.2,r91
238.9,219.3,246.1,229.8,r91
238.9,239.2,246.1,249.0,r91
238.9,299.2,246.1,309.8,r91
238.9,359.4,246.1,367.4,r91
250.9,32.3,257.3,38.3,r92
250.9,53.9,257.3,59.9,r95
250.9,80.9,257.3,86.9,r94
250.9,91.7,257.3,97.7,r94
250.9,102.5,257.3,108.5,r91
250.9,109.8,257.3,120.5,r91
250.9,119.4,257.3,130.5,r91
250.9,129.3,257.3,140.2,r94
250.9,149.3,257.3,159.4,r94
250.9,159.3,257.3,169.0,r91
250.9,170.6,257.3,180.4,r91
250.9,180.2,257.3,190.4,r91
250.9,189.8,257.3,200.4,r91
250.9,199.4,257.3,210.4,r91
250.9,209.3,257.3,220.2,r91
250.9,219.3,257.3,229.8,r91
250.9,229.3,257.3,239.4,r91
250.9,239.2,257.3,249.0,r91
250.9,250.6,257.3,260.4,r92
250.9,299.2,257.3,309.8,r95
250.9,359.4,257.3,367.4,r92
255.0,109.2,268.0,114.3,r91
255.0,255.4,268.0,260.5,r91
256.3,141.0,264.1,146.1,r92
256.3,151.6,264.3,160.4,r95
256.3,199.6,266.7,205.8,r92
256.6,210.8,264.3,219.2,r92
256.9,43.1,264.1,49.1,r94
256.9,119.4,264.1,130.5,r91
256.9,159.3,264.1,169.0,r94
256.9,170.6,264.1,180.4,r91
256.9,180.2,264.1,190.4,r91
256.9,189.8,264.1,200.4,r91
256.9,219.3,264.1,229.8,r92
256.9,229.3,264.1,239.4,r91
256.9,239.2,264.1,249.0,r91
256.9,261.2,264.1,267.2,r92
256.9,272.0,264.1,278.0,r94
258.5,2.1,266.8,10.3,r91
265.3,109.2,278.4,114.3,r92
265.3,255.4,278.4,260.5,r94
266.0,181.7,273.6,188.1,r92
266.6,210.8,275.1,220.0,r95
268.9,53.9,276.1,59.9,r91
268.9,59.3,276.1,69.8,r95
268.9,70.1,276.1,76.1,r91
268.9,91.7,276.1,97.7,r95
268.9,119.4,276.1,130.5,r95
268.9,199.4,276.1,210.4,r94
268.9,219.3,276.1,229.8,r94
268.9,229.3,276.1,239.4,r92
268.9,239.2,276.1,249.0,r92
268.9,299.2,276.1,309.8,r94
268.9,309.8,276.1,315.8,r95
268.9,342.2,276.1,348.2,r94
275.8,70.1,286.9,76.1,r94
275.8,91.7,286.9,97.7,r91
275.8,113.3,286.9,120.0,r91
275.8,249.2,286.9,256.4,r94
275.9,119.3,286.9,129.8,r91
276.2,239.3,286.9,248.9,r91
276.2,299.2,286.9,309.7,r94
276.4,160.3,285.9,168.0,r94
276.4,230.1,286.4,240.4,r95
277.0,179.6,286.2,190.0,r91
277.4,359.3,285.9,367.5,r91
284.6,109.2,298.1,114.3,r91
284.6,255.4,298.1,260.5,r91
285.8,2.7,296.7,9.9,r95
286.9,43.1,294.1,49.1,r95
286.9,59.3,294.1,69.8,r94
286.9,91.7,294.1,97.7,r92
286.9,119.4,294.1,130.5,r91
286.9,180.2,294.1,190.4,r91
286.9,199.4,294.1,210.4,r94
286.9,219.3,294.1,229.8,r91
286.9,229.3,294.1,239.4,r91
286.9,293.6,294.1,299.6,r94
286.9,309.8,294.1,315.8,r92
295.0,109.2,307.7,114.3,r92
295.0,255.4,307.7,260.5,r92
298.2,153.4,306.4,158.7,r92
298.9,10.7,306.1,16.7,r95
298.9,119.4,306.1,130.5,r91
298.9,129.3,306.1,140.2,r91
298.9,159.3,306.1,169.0,r91
298.9,199.4,306.1,210.4,r92
298.9,229.3,306.1,239.4,r92
298.9,239.2,306.1,249.0,r91
298.9,272.0,306.1,278.0,r91
298.9,293.6,306.1,299.6,r95
298.9,320.6,306.1,326.6,r92
304.3,109.2,316.8,114.3,r91
304.3,255.4,316.8,260.5,r91
305.6,43.1,312.1,49.1,r91
305.6,102.5,312.1,108.5,r92
305.6,119.4,312.1,130.5,r91
305.6,129.3,312.1,140.2,r91
305.6,139.3,312.1,149.8,r95
305.6,159.3,312.1,169.0,r95
305.6,170.6,312.1,180.4,r92
305.6,180.2,312.1,190.4,r91
305.6,189.8,312.1,200.4,r95
305.6,199.4,312.1,210.4,r91
305.6,229.3,312.1,239.4,r91
305.6,239.2,312.1,249.0,r91
305.6,293.6,312.1,299.6,r94
305.6,359.4,312.1,367.4,r91
315.4,2.1,326.2,10.4,r92
315.6,113.3,326.0,120.3,r91
316.9,43.1,324.1,49.1,r91
316.9,53.9,324.1,59.9,r94
316.9,119.4,324.1,130.5,r91
316.9,129.3,324.1,140.2,r95
316.9,139.3,324.1,149.8,r95
316.9,159.3,324.1,169.0,r92
316.9,170.6,324.1,180.4,r94
316.9,180.2,324.1,190.4,r92
316.9,189.8,324.1,200.4,r91
316.9,199.4,324.1,210.4,r91
316.9,209.3,324.1,220.2,r91
316.9,229.3,324.1,239.4,r91
316.9,239.2,324.1,249.0,r91
316.9,250.6,324.1,260.4,r91
316.9,261.2,324.1,267.2,r95
316.9,282.8,324.1,288.8,r91
316.9,320.6,324.1,326.6,r91
316.9,331.4,324.1,337.4,r94
327.1,109.2,337.5,114.3,r91
327.1,255.4,337.5,260.5,r92
328.9,10.7,336.1,16.7,r91
328.9,21.5,336.1,27.5,r91
328.9,70.1,336.1,76.1,r92
328.9,91.7,336.1,97.7,r94
328.9,102.5,336.1,108.5,r94
328.9,119.4,336.1,130.5,r94
328.9,139.3,336.1,149.8,r91
328.9,149.3,336.1,159.4,r95
328.9,159.3,336.1,169.0,r91
328.9,170.6,336.1,180.4,r92
328.9,180.2,336.1,190.4,r92
328.9,189.8,336.1,200.4,r91
328.9,199.4,336.1,210.4,r91
328.9,209.3,336.1,220.2,r91
328.9,219.3,336.1,229.8,r94
328.9,229.3,336.1,239.4,r91
328.9,239.2,336.1,249.0,r94
328.9,359.4,336.1,367.4,r95
334.8,109.2,347.5,114.3,r92
334.8,255.4,347.5,260.5,r94
335.1,53.9,342.1,59.9,r91
335.1,59.3,342.1,69.8,r95
335.1,80.9,342.1,86.9,r91
335.1,119.4,342.1,130.5,r91
335.1,129.3,342.1,140.2,r94
335.1,139.3,342.1,149.8,r95
335.1,149.3,342.1,159.4,r91
335.1,159.3,342.1,169.0,r91
335.1,170.6,342.1,180.4,r92
335.1,180.2,342.1,190.4,r91
335.1,189.8,342.1,200.4,r91
335.1,199.4,342.1,210.4,r91
335.1,209.3,342.1,220.2,r91
335.1,219.3,342.1,229.8,r91
335.1,229.3,342.1,239.4,r92
335.1,239.2,342.1,249.0,r92
335.1,309.8,342.1,315.8,r91
345.3,113.3,355.7,120.5,r91
345.8,249.2,355.5,256.4,r94
346.9,21.5,354.1,27.5,r91
346.9,32.3,354.1,38.3,r91
346.9,80.9,354.1,86.9,r91
346.9,119.4,354.1,130.5,r91
346.9,129.3,354.1,140.2,r91
346.9,139.3,354.1,149.8,r92
346.9,149.3,354.1,159.4,r91
346.9,159.3,354.1,169.0,r91
346.9,170.6,354.1,180.4,r91
346.9,180.2,354.1,190.4,r91
346.9,189.8,354.1,200.4,r91
346.9,199.4,354.1,210.4,r91
346.9,209.3,354.1,220.2,r91
346.9,219.3,354.1,229.8,r91
346.9,229.3,354.1,239.4,r91
346.9,239.2,354.1,249.0,r91
346.9,282.8,354.1,288.8,r94
346.9,299.2,354.1,309.8,r92
346.9,353.0,354.1,359.0,r94
353.6,105.4,364.7,110.5,r94
355.7,21.5,364.0,27.6,r91
358.9,79.3,365.9,89.0,r95
358.9,109.8,365.9,120.5,r91
358.9,129.3,365.9,140.2,r94
358.9,139.3,365.9,149.8,r91
358.9,149.3,365.9,159.4,r91
358.9,159.3,365.9,169.0,r91
358.9,170.6,365.9,180.4,r91
358.9,180.2,365.9,190.4,r91
358.9,189.8,365.9,200.4,r91
358.9,199.4,365.9,210.4,r91
358.9,209.3,365.9,220.2,r91
358.9,219.3,365.9,229.8,r91
358.9,229.3,365.9,239.4,r91
358.9,239.2,365.9,249.0,r91
358.9,250.6,365.9,260.4,r91
364.7,249.2,375.7,254.3,r94
364.8,115.3,375.8,120.5,r91
364.9,119.4,372.1,130.5,r91
364.9,129.3,372.1,140.2,r94
364.9,139.3,372.1,149.8,r91
364.9,149.3,372.1,159.4,r91
364.9,159.3,372.1,169.0,r91
364.9,170.6,372.1,180.4,r91
364.9,180.2,372.1,190.4,r91
364.9,189.8,372.1,200.4,r91
364.9,199.4,372.1,210.4,r91
364.9,209.3,372.1,220.2,r91
364.9,219.3,372.1,229.8,r91
364.9,229.3,372.1,239.4,r91
364.9,239.2,372.1,249.0,r94
366.6,2.1,372.3,10.5,r91
366.6,9.4,372.3,20.5,r94
366.6,19.4,372.3,30.5,r91
366.6,39.4,372.3,50.5,r91
366.6,59.4,372.3,70.5,r95
366.6,69.4,372.3,80.5,r91
366.6,289.4,372.3,300.3,r94
366.6,309.4,372.3,320.2,r95
376.6,2.1,384.9,10.6,r92
376.9,21.5,384.1,27.5,r95
376.9,32.3,384.1,38.3,r92
376.9,59.3,384.1,69.8,r91
376.9,70.1,384.1,76.1,r92
376.9,109.8,384.1,120.5,r92
376.9,119.4,384.1,130.5,r91
376.9,129.3,384.1,140.2,r92
376.9,139.3,384.1,149.8,r91
376.9,149.3,384.1,159.4,r91
376.9,159.3,384.1,169.0,r91
376.9,170.6,384.1,180.4,r91
376.9,180.2,384.1,190.4,r91
376.9,189.8,384.1,200.4,r91
376.9,199.4,384.1,210.4,r91
376.9,209.3,384.1,220.2,r91
376.9,219.3,384.1,229.8,r91
376.9,229.3,384.1,239.4,r91
376.9,239.2,384.1,249.0,r91
376.9,250.6,384.1,260.4,r91
376.9,293.6,384.1,299.6,r91
376.9,299.2,384.1,309.8,r91
376.9,320.6,384.1,326.6,r92
376.9,353.0,384.1,359.0,r95
388.9,10.7,395.4,16.7,r92
388.9,21.5,395.4,27.5,r91
388.9,32.3,395.4,38.3,r91
388.9,43.1,395.4,49.1,r95
388.9,70.1,395.4,76.1,r92
388.9,102.5,395.4,108.5,r92
388.9,109.8,395.4,120.5,r91
388.9,119.4,395.4,130.5,r92
388.9,129.3,395.4,140.2,r92
388.9,139.3,395.4,149.8,r92
388.9,149.3,395.4,159.4,r91
388.9,159.3,395.4,169.0,r91
388.9,170.6,395.4,180.4,r91
388.9,180.2,395.4,190.4,r92
388.9,189.8,395.4,200.4,r91
388.9,199.4,395.4,210.4,r91
388.9,209.3,395.4,220.2,r91
388.9,219.3,395.4,229.8,r91
388.9,229.3,395.4,239.4,r92
388.9,239.2,395.4,249.0,r91
388.9,250.6,395.4,260.4,r92
388.9,359.4,395.4,367.4,r91
393.0,109.2,405.8,114.3,r94
393.0,255.4,405.8,260.5,r94
394.9,10.7,402.1,16.7,r94
394.9,32.3,402.1,38.3,r91
394.9,119.4,402.1,130.5,r91
394.9,139.3,402.1,149.8,r92
394.9,159.3,402.1,169.0,r91
394.9,180.2,402.1,190.4,r92
394.9,189.8,402.1,200.4,r95
394.9,199.4,402.1,210.4,r91
394.9,209.3,402.1,220.2,r94
394.9,239.2,402.1,249.0,r92
394.9,261.2,402.1,267.2,r91
394.9,282.8,402.1,288.8,r91
395.5,2.1,404.7,10.6,r91
402.9,255.4,413.5,260.5,r91
406.9,53.9,414.1,59.9,r91
406.9,70.1,414.1,76.1,r91
406.9,80.9,414.1,86.9,r95
406.9,102.5,414.1,108.5,r91
406.9,119.4,414.1,130.5,r91
406.9,129.3,414.1,140.2,r92
406.9,149.3,414.1,159.4,r94
406.9,159.3,414.1,169.0,r92
406.9,170.6,414.1,180.4,r92
406.9,180.2,414.1,190.4,r92
406.9,189.8,414.1,200.4,r92
406.9,199.4,414.1,210.4,r94
406.9,219.3,414.1,229.8,r92
406.9,239.2,414.1,249.0,r92
410.2,59.5,415.3,70.5,r95
410.2,299.2,415.3,310.2,r94
414.1,21.5,425.2,27.5,r91
414.1,53.9,425.2,59.9,r92
414.1,80.9,425.2,86.9,r92
414.1,91.7,425.2,97.7,r94
414.1,113.3,425.2,120.4,r91
414.1,139.3,424.9,149.7,r95
414.1,159.3,424.9,168.9,r92
414.1,170.6,424.9,180.5,r92
414.1,179.6,423.7,190.4,r95
414.1,199.4,424.9,210.4,r91
414.1,209.2,423.2,220.3,r91
414.1,219.3,424.9,229.7,r94
414.1,239.3,424.9,248.9,r91
414.1,249.2,425.2,256.4,r91
414.1,293.6,425.2,299.6,r91
414.2,119.5,425.2,130.3,r91
414.4,2.1,422.7,10.4,r91
414.4,10.7,425.2,16.8,r92
416.1,129.4,425.2,140.1,r91
423.8,109.2,436.3,114.3,r91
423.8,255.4,436.3,260.5,r91
424.9,53.9,432.1,59.9,r94
424.9,59.3,432.1,69.8,r91
424.9,102.5,432.1,108.5,r95
424.9,119.4,432.1,130.5,r91
424.9,129.3,432.1,140.2,r91
424.9,139.3,432.1,149.8,r92
424.9,149.3,432.1,159.4,r91
424.9,159.3,432.1,169.0,r94
424.9,180.2,432.1,190.4,r92
424.9,189.8,432.1,200.4,r92
424.9,199.4,432.1,210.4,r91
424.9,209.3,432.1,220.2,r91
424.9,219.3,432.1,229.8,r92
424.9,229.3,432.1,239.4,r91
424.9,239.2,432.1,249.0,r91
424.9,331.4,432.1,337.4,r92
424.9,342.2,432.1,348.2,r91
432.6,109.2,445.6,114.3,r92
432.6,255.4,445.6,260.5,r91
436.8,210.5,444.2,220.4,r92
436.9,43.1,444.1,49.1,r92
436.9,53.9,444.1,59.9,r91
436.9,59.3,444.1,69.8,r92
436.9,80.9,444.1,86.9,r94
436.9,119.4,444.1,130.5,r91
436.9,129.3,444.1,140.2,r91
436.9,159.3,444.1,169.0,r92
436.9,180.2,444.1,190.4,r92
436.9,200.2,444.1,208.7,r95
436.9,219.3,444.1,229.8,r94
436.9,229.3,444.1,239.4,r91
436.9,239.2,444.1,249.0,r91
436.9,261.2,444.1,267.2,r91
436.9,272.0,444.1,278.0,r92
436.9,282.8,444.1,288.8,r95
436.9,309.8,444.1,315.8,r91
436.9,353.0,444.1,359.0,r92
443.7,43.1,450.1,49.1,r92
443.7,80.9,450.1,86.9,r95
443.7,102.5,450.1,108.5,r94
443.7,109.8,450.1,120.5,r92
443.7,119.4,450.1,130.5,r92
443.7,149.3,450.1,159.4,r92
443.7,159.3,450.1,169.0,r91
443.7,180.2,450.1,190.4,r95
443.7,189.8,450.1,200.4,r91
443.7,199.4,450.1,210.4,r95
443.7,219.3,450.1,229.8,r95
443.7,229.3,450.1,239.4,r94
443.7,239.2,450.1,249.0,r91
443.7,250.6,450.1,260.4,r91
443.7,261.2,450.1,267.2,r92
443.7,272.0,450.1,278.0,r91
443.7,282.8,450.1,288.8,r95
443.7,309.8,450.1,315.8,r94
443.7,331.4,450.1,337.4,r91
443.7,342.2,450.1,348.2,r91
453.6,113.3,464.4,120.3,r91
453.7,179.4,463.5,186.2,r91
454.5,141.0,464.1,147.3,r91
454.9,10.7,462.1,16.7,r92
454.9,59.3,462.1,69.8,r94
454.9,70.1,462.1,76.1,r95
454.9,119.4,462.1,130.5,r91
454.9,170.6,462.1,180.4,r94
454.9,239.2,462.1,249.0,r91
454.9,250.6,462.1,260.4,r92
454.9,293.6,462.1,299.6,r92
454.9,309.8,462.1,315.8,r92
454.9,359.4,462.1,367.4,r92
458.4,151.6,464.3,158.8,r95
462.2,109.2,475.3,114.3,r91
462.2,255.4,475.3,260.5,r91
466.9,80.9,474.1,86.9,r92
466.9,119.4,474.1,130.5,r92
466.9,151.7,474.1,160.3,r94
466.9,159.3,474.1,169.0,r94
466.9,229.3,474.1,239.4,r94
466.9,239.2,474.1,249.0,r91
466.9,272.0,474.1,278.0,r95
466.9,320.6,474.1,326.6,r94
472.6,109.2,485.6,114.3,r91
473.4,10.7,480.1,16.7,r95
473.4,21.5,480.1,27.5,r94
473.4,32.3,480.1,38.3,r92
473.4,70.1,480.1,76.1,r94
473.4,119.4,480.1,130.5,r92
473.4,149.3,480.1,159.4,r94
473.4,180.2,480.1,190.4,r95
473.4,239.2,480.1,249.0,r91
473.4,250.6,480.1,260.4,r91
473.4,282.8,480.1,288.8,r92
473.9,162.0,481.4,168.9,r91
474.6,172.2,484.4,178.8,r95
484.5,200.1,494.0,207.3,r91
484.8,359.9,492.9,366.9,r94
484.9,32.3,492.1,38.3,r94
484.9,53.9,492.1,59.9,r94
484.9,91.7,492.1,97.7,r91
484.9,109.8,492.1,120.5,r92
484.9,119.4,492.1,130.5,r91
484.9,139.3,492.1,149.8,r95
484.9,149.3,492.1,159.4,r91
484.9,159.3,492.1,169.0,r92
484.9,189.8,492.1,200.4,r94
484.9,219.3,492.1,229.8,r92
484.9,239.2,492.1,249.0,r92
484.9,250.6,492.1,260.4,r92
484.9,293.6,492.1,299.6,r95
484.9,299.2,492.1,309.8,r94
485.2,210.0,492.5,220.2,r94
491.7,109.2,505.5,114.3,r91
491.7,255.4,505.5,260.5,r91
494.0,213.4,504.1,220.2,r95
496.1,2.1,503.7,10.4,r92
496.9,10.7,504.1,16.7,r91
496.9,80.9,504.1,86.9,r94
496.9,119.4,504.1,130.5,r92
496.9,149.3,504.1,159.4,r95
496.9,159.3,504.1,169.0,r91
496.9,170.6,504.1,180.4,r94
496.9,180.2,504.1,190.4,r94
496.9,189.8,504.1,200.4,r94
496.9,199.4,504.1,210.4,r94
496.9,219.3,504.1,229.8,r91
496.9,239.2,504.1,249.0,r91
496.9,282.8,504.1,288.8,r95
501.5,109.2,515.3,114.3,r92
503.0,119.4,510.1,130.5,r91
503.0,139.3,510.1,149.8,r91
503.0,180.2,510.1,190.4,r94
503.0,189.8,510.1,200.4,r92
503.0,219.3,510.1,229.8,r95
503.0,239.2,510.1,249.0,r92
503.0,250.6,510.1,260.4,r92
503.0,331.4,510.1,337.4,r95
503.0,359.4,510.1,367.4,r95
514.9,10.7,522.1,16.7,r91
514.9,32.3,522.1,38.3,r94
514.9,91.7,522.1,97.7,r91
514.9,109.8,522.1,120.5,r91
514.9,119.4,522.1,130.5,r91
514.9,129.3,522.1,140.2,r91
514.9,139.3,522.1,149.8,r91
514.9,159.3,522.1,169.0,r92
514.9,170.6,522.1,180.4,r91
514.9,180.2,522.1,190.4,r91
514.9,189.8,522.1,200.4,r94
514.9,199.4,522.1,210.4,r94
514.9,219.3,522.1,229.8,r92
514.9,229.3,522.1,239.4,r91
514.9,239.2,522.1,249.0,r91
514.9,250.6,522.1,260.4,r91
514.9,272.0,522.1,278.0,r92
514.9,331.4,522.1,337.4,r94
526.9,10.7,533.8,16.7,r92
526.9,21.5,533.8,27.5,r95
526.9,59.3,533.8,69.8,r91
526.9,70.1,533.8,76.1,r91
526.9,109.8,533.8,120.5,r91
526.9,119.4,533.8,130.5,r91
526.9,129.3,533.8,140.2,r91
526.9,139.3,533.8,149.8,r92
526.9,159.3,533.8,169.0,r95
526.9,170.6,533.8,180.4,r94
526.9,180.2,533.8,190.4,r94
526.9,199.4,533.8,210.4,r92
526.9,209.3,533.8,220.2,r92
526.9,219.3,533.8,229.8,r92
526.9,229.3,533.8,239.4,r94
526.9,239.2,533.8,249.0,r91
526.9,250.6,533.8,260.4,r91
526.9,261.2,533.8,267.2,r94
526.9,342.2,533.8,348.2,r95
526.9,359.4,533.8,367.4,r91
532.7,113.3,543.3,120.2,r91
532.7,159.7,541.8,166.6,r94
532.9,43.1,540.1,49.1,r91
532.9,59.3,540.1,69.8,r91
532.9,119.4,540.1,130.5,r91
532.9,129.3,540.1,140.2,r94
532.9,171.1,540.1,178.8,r94
532.9,180.2,540.1,190.4,r91
532.9,189.8,540.1,200.4,r95
532.9,199.4,540.1,210.4,r95
532.9,209.3,540.1,220.2,r92
532.9,219.3,540.1,229.8,r92
532.9,229.3,540.1,239.4,r92
532.9,239.2,540.1,249.0,r91
532.9,250.6,540.1,260.4,r92
532.9,309.8,540.1,315.8,r95
532.9,331.4,540.1,337.4,r92
532.9,359.4,540.1,367.4,r91
541.4,115.0,554.6,120.7,r91
541.4,249.2,554.5,254.6,r91
542.4,180.5,551.7,188.0,r95
542.5,172.7,550.5,178.8,r95
543.5,210.7,552.7,218.1,r94
543.8,200.2,550.6,208.7,r95
544.0,91.7,549.6,97.8,r91
544.0,299.3,549.6,310.1,r94
544.0,309.8,549.6,315.8,r94
544.9,119.4,552.1,130.5,r91
544.9,129.3,552.1,140.2,r91
544.9,139.3,552.1,149.8,r95
544.9,189.8,552.1,200.4,r92
544.9,219.3,552.1,229.8,r92
544.9,229.3,552.1,239.4,r91
544.9,239.2,552.1,249.0,r91
553.6,174.0,562.6,180.4,r95
555.6,29.4,561.9,38.4,r92
555.6,91.4,561.9,97.8,r92
556.9,21.9,563.4,30.0,r95
556.9,54.2,563.4,59.9,r92
556.9,109.8,563.4,120.5,r92
556.9,119.4,563.4,130.5,r94
556.9,129.3,563.4,140.2,r91
556.9,139.3,563.4,149.8,r91
556.9,189.8,563.4,200.4,r91
556.9,219.3,563.4,229.8,r95
556.9,229.3,563.4,239.4,r92
556.9,239.2,563.4,249.0,r91
556.9,250.6,563.4,260.4,r92
556.9,339.4,563.4,347.8,r92
557.6,79.4,563.4,86.9,r94
562.9,21.5,570.1,27.5,r94
562.9,53.9,570.1,59.9,r94
562.9,109.8,570.1,120.5,r92
562.9,119.4,570.1,130.5,r91
562.9,139.3,570.1,149.8,r91
562.9,219.3,570.1,229.8,r91
562.9,229.3,570.1,239.4,r91
562.9,239.2,570.1,249.0,r91
562.9,250.6,570.1,260.4,r91
562.9,261.2,570.1,267.2,r95
562.9,282.8,570.1,288.8,r95
562.9,293.6,570.1,299.6,r95
562.9,299.2,570.1,309.8,r95
562.9,320.6,570.1,326.6,r91
574.9,10.7,582.1,16.7,r92
574.9,70.1,582.1,76.1,r94
574.9,109.8,582.1,120.5,r92
574.9,119.4,582.1,130.5,r92
574.9,129.3,582.1,140.2,r94
574.9,139.3,582.1,149.8,r92
574.9,159.3,582.1,169.0,r92
574.9,189.8,582.1,200.4,r92
574.9,219.3,582.1,229.8,r91
574.9,229.3,582.1,239.4,r91
574.9,239.2,582.1,249.0,r91
574.9,250.6,582.1,260.4,r91
574.9,320.6,582.1,326.6,r95
574.9,342.2,582.1,348.2,r92
580.7,109.2,593.0,114.3,r91
580.7,255.4,593.0,260.5,r91
581.9,32.3,593.0,38.3,r91
581.9,70.1,593.0,76.1,r92
581.9,282.8,593.0,288.8,r92
582.0,189.2,592.4,198.9,r94
582.4,200.6,592.8,208.4,r91
582.6,211.1,592.4,220.3,r91
583.3,10.7,591.6,16.8,r95
583.4,119.4,593.0,130.5,r91
583.4,129.3,593.0,140.1,r91
583.4,139.3,593.0,149.7,r91
583.4,159.3,593.0,168.9,r94
583.4,180.2,593.0,190.4,r91
583.4,219.3,593.0,229.7,r92
583.4,229.2,593.0,239.3,r94
583.4,239.3,593.0,248.9,r91
584.3,259.5,593.7,265.7,r95
592.1,109.2,603.4,114.3,r92
592.1,255.4,603.4,260.5,r92
592.9,10.7,600.1,16.7,r94
592.9,102.5,600.1,108.5,r95
592.9,119.4,600.1,130.5,r91
592.9,129.3,600.1,140.2,r91
592.9,139.3,600.1,149.8,r94
592.9,170.6,600.1,180.4,r91
592.9,180.2,600.1,190.4,r95
592.9,189.8,600.1,200.4,r95
592.9,209.3,600.1,220.2,r91
592.9,229.3,600.1,239.4,r91
592.9,239.2,600.1,249.0,r91
592.9,309.8,600.1,315.8,r95
592.9,342.2,600.1,348.2,r95
593.4,2.1,602.4,10.4,r92
604.9,43.1,612.1,49.1,r91
604.9,109.8,612.1,120.5,r91
604.9,119.4,612.1,130.5,r91
604.9,129.3,612.1,140.2,r91
604.9,139.3,612.1,149.8,r95
604.9,149.3,612.1,159.4,r94
604.9,159.3,612.1,169.0,r91
604.9,170.6,612.1,180.4,r91
604.9,180.2,612.1,190.4,r95
604.9,219.3,612.1,229.8,r91
604.9,229.3,612.1,239.4,r91
604.9,239.2,612.1,249.0,r91
604.9,250.6,612.1,260.4,r92
604.9,320.6,612.1,326.6,r92
604.9,353.0,612.1,359.0,r92
604.9,359.4,612.1,367.4,r91
611.6,21.5,618.1,27.5,r95
611.6,59.3,618.1,69.8,r91
611.6,91.7,618.1,97.7,r92
611.6,119.4,618.1,130.5,r92
611.6,129.3,618.1,140.2,r91
611.6,139.3,618.1,149.8,r92
611.6,229.3,618.1,239.4,r95
611.6,239.2,618.1,249.0,r91
611.6,272.0,618.1,278.0,r94
611.6,293.6,618.1,299.6,r92
611.6,320.6,618.1,326.6,r92
611.6,353.0,618.1,359.0,r94
611.8,190.4,620.8,197.2,r92
612.8,109.2,623.9,114.3,r91
612.8,255.4,623.9,260.5,r94
613.0,2.1,621.3,10.4,r94
620.3,109.2,633.1,114.3,r91
620.3,255.4,633.1,260.5,r92
622.9,59.3,630.1,69.8,r92
622.9,119.4,630.1,130.5,r91
622.9,129.3,630.1,140.2,r91
622.9,239.2,630.1,249.0,r94
622.9,309.8,630.1,315.8,r95
630.2,255.4,642.8,260.5,r91
631.4,139.3,642.4,144.9,r91
632.1,223.0,642.1,230.2,r94
634.9,43.1,642.1,49.1,r94
634.9,119.4,642.1,130.5,r91
634.9,129.3,642.1,140.2,r91
634.9,170.6,642.1,180.4,r94
634.9,180.2,642.1,190.4,r94
634.9,189.8,642.1,200.4,r95
634.9,229.3,642.1,239.4,r92
634.9,239.2,642.1,249.0,r92
634.9,282.8,642.1,288.8,r91
634.9,293.6,642.1,299.6,r94
634.9,299.2,642.1,309.8,r91
634.9,331.4,642.1,337.4,r91
641.2,59.3,648.1,69.8,r95
641.2,91.7,648.1,97.7,r92
641.2,109.8,648.1,120.5,r94
641.2,119.4,648.1,130.5,r92
641.2,129.3,648.1,140.2,r91
641.2,139.4,652.2,145.8,r91
641.2,149.3,648.1,159.4,r92
641.2,189.8,648.1,200.4,r94
641.2,229.3,648.1,239.4,r94
641.2,239.2,648.1,249.0,r94
641.2,249.3,650.1,256.4,r95
641.2,261.2,648.1,267.2,r92
641.2,299.2,648.1,309.8,r94
649.8,109.2,663.7,114.3,r91
651.9,223.4,661.9,230.3,r91
652.3,249.5,661.9,256.4,r91
652.8,179.3,658.5,190.4,r91
652.9,10.7,660.1,16.7,r91
652.9,32.3,660.1,38.3,r91
652.9,53.9,660.1,59.9,r91
652.9,80.9,660.1,86.9,r92
652.9,119.4,660.1,130.5,r91
652.9,129.3,660.1,140.2,r92
652.9,139.3,660.1,149.8,r92
652.9,149.4,662.1,156.9,r91
652.9,239.2,660.1,249.0,r91
652.9,320.6,660.1,326.6,r94
652.9,342.2,660.1,348.2,r91
659.8,109.2,673.1,114.3,r91
661.7,224.7,672.0,229.8,r94
664.9,119.4,672.0,130.5,r94
664.9,129.3,672.0,140.2,r91
664.9,139.3,672.0,149.8,r91
664.9,229.3,672.0,239.4,r92
664.9,239.2,672.0,249.0,r94
664.9,342.2,672.0,348.2,r91
669.6,109.2,683.5,114.3,r91
669.6,255.4,683.5,260.5,r92
670.9,32.3,678.1,38.3,r95
670.9,70.1,678.1,76.1,r92
670.9,102.5,678.1,108.5,r94
670.9,119.4,678.1,130.5,r94
670.9,129.3,678.1,140.2,r91
670.9,139.3,678.1,149.8,r95
670.9,149.3,678.1,159.4,r95
670.9,159.3,678.1,169.0,r92
670.9,180.2,678.1,190.4,r95
670.9,219.3,678.1,229.8,r94
670.9,229.3,678.1,239.4,r94
670.9,239.2,678.1,249.0,r91
670.9,272.0,678.1,278.0,r94
670.9,309.8,678.1,315.8,r92
674.4,360.0,681.3,367.5,r91
679.4,255.4,692.8,260.5,r92
680.9,190.6,690.1,196.0,r92
682.9,32.3,690.1,38.3,r95
682.9,70.1,690.1,76.1,r95
682.9,80.9,690.1,86.9,r95
682.9,119.4,690.1,130.5,r94
682.9,129.3,690.1,140.2,r94
682.9,229.3,690.1,239.4,r92
682.9,239.2,690.1,249.0,r91
682.9,342.2,690.1,348.2,r91
689.7,109.2,702.5,114.3,r94
689.7,255.4,702.5,260.5,r92
690.6,2.7,701.6,7.9,r95
694.9,43.1,701.6,49.1,r92
694.9,70.1,701.6,76.1,r94
694.9,80.9,701.6,86.9,r95
694.9,119.4,701.6,130.5,r91
694.9,129.3,701.6,140.2,r91
694.9,139.3,701.6,149.8,r91
694.9,149.3,701.6,159.4,r94
694.9,189.8,701.6,200.4,r95
694.9,199.4,701.6,210.4,r95
694.9,219.3,701.6,229.8,r92
694.9,229.3,701.6,239.4,r92
694.9,239.2,701.6,249.0,r91
694.9,342.2,701.6,348.2,r95
700.7,113.3,711.3,120.4,r91
700.9,21.5,708.1,27.5,r95
700.9,59.3,708.1,69.8,r91
700.9,91.7,708.1,97.7,r92
700.9,119.4,708.1,130.5,r92
700.9,129.3,708.1,140.2,r91
700.9,139.3,708.1,149.8,r91
700.9,219.3,708.1,229.8,r94
700.9,229.3,708.1,239.4,r91
700.9,239.2,708.1,249.0,r91
700.9,249.8,711.1,256.4,r94
700.9,282.8,708.1,288.8,r91
700.9,331.4,708.1,337.4,r92
701.4,189.3,707.1,200.4,r92
710.8,249.9,721.1,256.4,r91
711.0,113.3,721.1,120.2,r91
712.2,159.3,717.9,170.4,r92
712.2,199.2,717.9,210.3,r91
712.9,59.3,720.1,69.8,r94
712.9,80.9,720.1,86.9,r91
712.9,119.4,720.1,130.5,r91
712.9,129.3,720.1,140.2,r94
712.9,139.3,720.1,149.8,r92
712.9,219.3,720.1,229.8,r91
712.9,239.2,720.1,249.0,r91
712.9,261.2,720.1,267.2,r94
712.9,272.0,720.1,278.0,r94
712.9,299.2,720.1,309.8,r92
712.9,359.4,720.1,367.4,r95
719.0,112.4,726.7,120.7,r92
719.0,249.8,727.0,257.3,r91
724.9,10.7,731.3,16.7,r92
724.9,59.3,731.3,69.8,r92
724.9,80.9,731.3,86.9,r95
724.9,91.7,731.3,97.7,r95
724.9,119.4,731.3,130.5,r91
724.9,129.3,731.3,140.2,r92
724.9,139.3,731.3,149.8,r91
724.9,219.3,731.3,229.8,r92
724.9,229.3,731.3,239.4,r92
724.9,239.2,731.3,249.0,r91
724.9,261.2,731.3,267.2,r92
728.9,132.8,738.2,140.7,r91
730.0,113.3,740.4,120.1,r91
730.2,249.2,739.7,256.4,r92
730.9,119.4,738.1,130.5,r91
730.9,139.3,738.1,149.8,r91
730.9,159.3,738.1,169.0,r91
730.9,170.6,738.1,180.4,r91
730.9,180.2,738.1,190.4,r95
730.9,189.8,738.1,200.4,r95
730.9,219.3,738.1,229.8,r91
730.9,229.3,738.1,239.4,r91
730.9,239.2,738.1,249.0,r91
731.3,102.5,737.6,108.6,r95
731.8,21.5,737.6,30.0,r91
731.8,29.4,737.6,38.4,r95
731.8,79.3,737.4,87.0,r94
731.8,299.3,737.6,310.2,r91
731.8,331.4,737.6,340.0,r92
731.8,351.8,737.6,359.0,r94
