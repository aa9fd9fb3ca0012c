# model: rmw_pipeline
# expect: ring read of a slot never written
s/^          if st.planes >= window_size(w) then/          if st.planes + 1 >= window_size(w) then/
